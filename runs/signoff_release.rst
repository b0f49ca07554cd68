Release run
===========

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit f56de91 with an
empty build folder, on 2026-12-25. The flow rebuilt the layout from synthesis to GDS in
about 7 minutes, and the sign-off command judged it against the release bars in 2 h 15 min:

    SIGNOFF PASS tunja_sc: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars leave nothing open. ``signoff/pending`` was empty, and the run's report
lists no check as not run. The ``record`` check compared the run's figures with
``runs/signoff.csv`` (written by the run of commit 29796ff) and passed all 27 items.

The layout is the one that was recorded. The final DEF and the layout netlist are
byte-identical to those of the recorded run, and the abstract and the three timing models
equal the committed ones (``rebuilt``, 4 of 4). Commits after 29796ff changed only the
documents and the run records.

Checks
------

======================  ===========  ==========================================================
check                   items        note
======================  ===========  ==========================================================
lock, rebuilt, size     2, 4, 2
design, structure       14, 7
bench, coverage         13, 3        1.966 cycles per line; 99.7% of lines, 99.2% of branches
mutants                 2            28 of 30, 19 of 20 in control
equiv, rtl, gatesim     6, 6, 20     scan_en held at 0
crossings               2
lvs, drc                7, 3         0 DRC violations beyond the 15 stock classes (102,284
                                     markers there)
placement, macros       4, 15
grid, ir                7, 2         1.37% drop (9.6 mV)
electrical, parasitics  13, 3
slack, corners          36, 11       setup +23.3 ps (func, SS), hold +3.7 ps (shift, FF)
power                   3            131.1 mW at TT, 96.8 mW of it in the SRAMs (estimate)
exceptions              3            4 exceptions, 6 excepted endpoints
constrained, sdc        19, 20
clocks                  13           port skew 26.2 ps (limit 50); clock-pin slew 48.0 ps
routing                 6            0 router markers, 1,157,883 um of wire
goals                   2            die 81,385.8 um2 (limit 81,386)
record                  27           every figure equal to the record
======================  ===========  ==========================================================

Not applicable: ``frozen`` (nothing is frozen), ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block) and ``faults`` (no planted fault is listed in the
configuration).

After the sign-off, ``make signoff`` ran the project's own checks on the same layout and
exited 0 after 3 h 17 min in all. Every check passed with the recorded figures: clock tree,
SLVT share 6.8%, hold buffers 4.1%, floorplan, idle power 10.2% (3.50 of 34.35 mW), scan
shift of all 16 chains, views, worst paths, capture timing (hold +4.0 ps at FF) and the
capture simulation (8 patterns, 214,802 values). Commit f56de91 did not yet run the
stuck-at fault simulator, which is recorded in Stuck-at coverage of the final layout.
