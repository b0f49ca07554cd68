Rebuild of the three releases from a clean clone
================================================

A fresh clone of commit 5a319ab, with an empty build folder and the default thread count
of 8, ran ``make eco-layout`` and then ``make grade-gds grade-view-models``. The first
builds release 1.0's layout from ``rtl/`` and ``flow/`` and release 1.1's ECO on it from
``eco/``; the second builds the grade from ``rtl1100/`` and ``flow1100/``. Each result was
compared byte for byte with ``cmp``: 1.0's with its release run (a fresh clone of f56de91),
1.1's and the grade's with the working build, which 1.1's recorded and release sign-offs and
the grade's sign-off read.

=======  ==================================================  =============  ===========
release  files compared                                      result         build time
=======  ==================================================  =============  ===========
1.0      final DEF, layout netlist, final database           equal          16 min for
1.1      final DEF, layout netlist, final database           equal          1.0 and 1.1
1.2      synthesized netlist, final DEF, layout netlist,     equal          7 min
         final database, abstract, Liberty at SS, TT
         and FF
=======  ==================================================  =============  ===========

The grade's run went beside a sign-off and the grade's own checks, so its time is not that
of an idle machine. The grade's GDS differs from byte 18 on, where the stream's time stamps stand, and
KLayout's layout comparison (``LayoutDiff``) found the two layouts equal. The GDS of 1.0
and 1.1 were not compared here (an earlier rebuild found 1.1's equal in the same way).
