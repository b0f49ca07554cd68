Whole sign-off of the final layout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 29796ff with an empty
build folder, on 2026-12-25. The flow rebuilt the layout from synthesis to GDS, the
abstract and timing models were rebuilt, and the sign-off command then ran every check in
2 h 21 min:

    SIGNOFF PASS tunja_sc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run wrote ``runs/signoff.csv`` (25 figures). The layout's DEF is byte-identical to the
one that the working build made from the same flow earlier that day, and the abstract and
the three timing models equal the committed ones (``rebuilt``, 4 of 4).

A first attempt with ``--record --release`` together stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your own``. The
record run followed, and no release run has been made since.

Checks
------

======================  ===========  ==========================================================
check                   items        note
======================  ===========  ==========================================================
lock, rebuilt, size     2, 4, 2      locked limits equal; views equal the rebuilt ones
design, structure       14, 7
bench, coverage         13, 3        1.966 cycles per line; 99.7% of lines, 99.2% of branches
mutants                 2            28 of 30, 19 of 20 in control; survivors 9, 10 and 97
equiv, rtl, gatesim     6, 6, 20     scan_en held at 0
placement, macros       4, 15
lvs, drc                7, 3         0 DRC violations beyond the 15 stock classes (102,284
                                     markers there); 169 of 841 windows drawn
grid, ir                7, 2         1.37% drop (9.6 mV)
crossings               2
electrical, parasitics  13, 3
slack, corners          36, 11
power                   3            131.1 mW at TT, 96.8 mW of it in the SRAMs (estimate)
exceptions              3            the one false path; 4 exceptions, 6 excepted endpoints
constrained, sdc        19, 20
clocks                  13           port skew 26.2 ps (limit 50); clock-pin slew 48.0 ps
routing                 6            0 router markers, 1,157,883 um of wire
goals                   2            die 81,385.8 um2 (limit 81,386)
======================  ===========  ==========================================================

Figures
-------

==============================  ==============  =================================
figure                          value           against
==============================  ==============  =================================
setup WNS, func, SS             +23.3 ps        last whole run (c6c6aff) +20.3 ps
setup WNS, shift, SS            +8,300.8 ps
hold WNS, func, FF              +3.9 ps         +5.6 ps
hold WNS, shift, FF             +3.7 ps
hold WNS, func, SS              +12.1 ps
placed cells                    107,633         107,265
cell area                       18,305 um2      18,183 um2
utilization                     57.5%           57.4%
wire length                     1,157,883 um    1,151,080 um
==============================  ==============  =================================

The clock-path transition limit added 368 cells (buffers on the tree's upper nets and hold
buffers) and 122 um2. Hold at FF is thin. Its worst ends are a scan hop from the write
arbiter's output register into the hot writer's data register and the DRAM read-data
port registers (record Worst paths of the final layout).

``make signoff`` then ran the project's own checks on the same layout and ended with exit
status 0 after 3 h 23 min in all: the clock check (skew 27.0 to
40.0 ps, insertion 313.1 ps at SS, clk_axi 345.4 ps, no clock-tree pin over 80 ps, worst
66.8 ps at SS; register clock pins at most 47.9 ps at TT), SLVT 6.8% of cells, hold
buffers 4.1% of cell area (9,074), the floorplan targets, idle power (3.50 mW against
34.35 mW busy at TT, 10.2%), the scan shift (16 chains), the views (67 items), the worst
paths and the scan capture timing (hold +4.0 ps at FF) and simulation (8 patterns).
