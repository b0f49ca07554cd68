Release run of the 1,100 MHz grade
==================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit 754572f with an empty
build folder, on 2026-12-27. The make rebuilt the layout from synthesis to GDS with the
hold ECO stage, the views, the own checks' planted faults and both sets of directed cases
in about 11 minutes, and ``signoff run signoff/tunja_sc_1100.toml --release`` judged the
layout against the release bars in about 64 minutes:

::

    SIGNOFF PASS tunja_sc_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars leave nothing open. ``signoff/pending`` was empty, and the run's report
lists no check as not run. The ``record`` check compared the run's figures with
``runs/signoff.csv`` (written by the record run of the same layout, commit 754572f) and
passed all 27 items.

The layout is the one that was recorded: the final DEF, the DEF of the hold ECO stage and
the layout netlist are byte-identical to those of the record run's build, and the abstract
and the three timing models equal the committed ones (``rebuilt``, 5 of 5). Commits after
754572f change the documents, the run records and the cases bench, whose new runs the
sign-off does not take.

Checks
------

======================  ===========  ==========================================================
check                   items        note
======================  ===========  ==========================================================
lock, rebuilt, size     3, 5, 2
design, structure       14, 7
bench, coverage         15, 3        1.968 cycles per line; 99.7% of lines, 99.1% of branches
mutants                 2            29 of 30, 19 of 20 in control (survivors 11 and 99)
equiv, rtl, gatesim     6, 7, 24     scan_en held at 0
crossings               2
lvs, drc                7, 3         0 DRC violations beyond the stock classes
placement, macros       4, 15
grid, ir                7, 2         1.50% drop (10.5 mV, estimate)
electrical, parasitics  13, 3
slack, corners          36, 11       setup +6.6 ps (func, SS), hold +6.0 ps (shift, FF)
power                   3            136.0 mW at TT, 106.1 mW of it in the SRAMs (estimate)
exceptions              3
constrained, sdc        19, 20
clocks                  13           port skew 22.4 ps (limit 50)
routing                 6            0 router markers
goals                   3            die 81,385.8 um2 (81,385 to 81,386)
record                  27           every figure equal to the record
======================  ===========  ==========================================================

Not applicable: ``frozen`` (nothing is frozen), ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block) and ``faults`` (no planted fault is listed in the
configuration).

After the sign-off, ``make signoff`` ran the project's own checks on the run's own
extraction, and every one passed with the recorded figures: insertion 313.9 ps at SS, SLVT
share 8.6%, hold buffers 5.4%, floorplan, idle power 14.2% (4.25 of 29.90 mW), scan shift
of all 16 chains, views, worst paths, capture timing (hold +7.1 ps at FF), the capture
simulation (8 patterns, 219,799 values) and stuck-at coverage (60.90%, 64.82% test coverage
of 879,132 faults, 8 patterns matching the simulation). The target exited 0 after
1 h 49 min in all.
