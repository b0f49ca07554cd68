Whole sign-off of the release 1.1 ECO layout
============================================

``signoff run signoff/tunja_sc_eco.toml --record`` ran on 2026-12-26 in the working
checkout at commit d2d81f0, on the ECO layout that ``make eco-layout`` had built from the
files of commit e60f5c4 (the layout stages are unchanged since; every stage's inputs were
checked against its content stamp before the run). It took 1 h 49 min:

    SIGNOFF PASS tunja_sc_eco: 30 passed; not applicable: antenna, levels, faults, record

The run wrote the 25 figures of ``tunja_sc_eco`` in ``runs/signoff.csv`` (commit
e2345a6). The views in ``views11/`` equal the rebuilt ones (``rebuilt``, 5 of 5, the LEF
equal to release 1.0's).

Checks
------

======================  ===========  ==========================================================
check                   items        note
======================  ===========  ==========================================================
lock, rebuilt, size     1, 5, 2      85,839 cells after synthesis (1.0: 87,153)
design, structure       14, 7
bench, coverage         15, 3        12 runs; 1.966 cycles per line; 99.7% of lines, 99.1% of
                                     branches
mutants                 2            28 of 30, 19 of 20 in control; survivors 9, 10 and 98
equiv, rtl, gatesim     6, 6, 24     ECO netlist against the patched RTL; scan_en held at 0
frozen                  6            ports, pins, pin order, outline, placement: 0 changes
                                     beyond the 76 listed removals
placement, macros       4, 15
lvs, drc                7, 3         0 DRC violations beyond the 15 stock classes (102,067
                                     markers there); 169 of 841 windows drawn
grid, ir                7, 2         1.37% drop on VDD (9.6 mV), 1.33% on VSS (estimate)
crossings               2
electrical, parasitics  13, 3        worst slew 273.7 ps (limit 320)
slack, corners          36, 11
power                   3            131.5 mW at TT on the workload run (estimate: SRAM views)
exceptions              3            4 exceptions, 6 excepted endpoints, each with its reason
constrained, sdc        19, 20
clocks                  13           port skew 28.8 ps at SS (limit 50); clock-pin slew
                                     48.4 ps at TT (limit 60)
routing                 6            0 violations, 0 opens, 0 shorts; 1,180,410 um of wire
goals                   8            see below
======================  ===========  ==========================================================

Goals of the change
-------------------

The plan in ``doc/eco.rst`` derives these bounds; the sign-off measured the layout
against the routed database of release 1.0.

==================  ========  ==========================  ============================
figure              measured  bound                       plan's estimate
==================  ========  ==========================  ============================
cells added         736       at most 950                 730 to 830
cells removed       76        exactly 76                  76
cells moved         0         0                           0
cells resized       0         0                           0
nets routed again   1,449     at most 1,700               about 1,600
==================  ========  ==========================  ============================

The rerouted nets came out about 150 under the plan's estimate, which counted every net
that the router's repair could touch around the new cells.

Figures
-------

==============================  ==============  =================================
figure                          value           release 1.0 (its release run)
==============================  ==============  =================================
setup WNS, func, SS             +22.5 ps        +23.3 ps
setup WNS, shift, SS            +8,290.5 ps     +8,300.8 ps
hold WNS, func, FF              +3.6 ps         +3.9 ps
hold WNS, shift, FF             +4.2 ps         +3.7 ps
hold WNS, func, SS              +10.6 ps        +12.1 ps
timed endpoints                 143,316         142,386
cell area                       18,416.5 um2    18,305 um2
wire length                     1,180,410 um    1,157,883 um
power at TT (estimate)          131.5 mW        131.1 mW
==============================  ==============  =================================

Hold at FF stays thin, as in release 1.0. Its worst ends are an input port into the
liveness unit's port register (func) and a scan hop from the DRAM write register into the
hot writer (shift); neither is a new path of the change.

Run at the release bars
-----------------------

``signoff run signoff/tunja_sc_eco.toml --release`` followed on commit e2345a6, which adds
only the record, with nothing in ``signoff/pending``. It read the same layout, GDS, views
and netlists as the recorded run (the report's 43 input hashes are equal) and took
1 h 53 min:

    SIGNOFF PASS tunja_sc_eco: 31 passed; not applicable: antenna, levels, faults

Its ``record`` item compared 27 figures with ``runs/signoff.csv`` and found every one
within its bound; every other item passed as in the recorded run, with the same figures.
