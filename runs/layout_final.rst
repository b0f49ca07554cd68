Final layout
============

The flow of commit c9bb237 rebuilt the layout of the frozen RTL (ee382a7) with each hold
pad beside its pin. Stages 1 to 5 came out identical to those of the second sign-off, and
global route padded the same 79 ends (hold +10.0 ps at the fast corner on estimated wires,
setup +18.0 ps). Detailed routing left 0 markers. We then ran the sign-off's timing group
on this layout (``--only timing -D layout=...``), the own checks on its parasitics, the
idle-power script, the scan shift and the views. No whole sign-off has run on it. The
timing group's clock, constraint and exception items wait on its record of what the
exceptions cover, which had not ended when these figures were committed, so they are
not reported here.

Sign-off timing group
---------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2605 s
   PASS  parasitics   3 of 3 items passed, 2610 s
   PASS  slack        36 of 36 items passed, 2622 s
   PASS  corners      11 of 11 items passed, 2622 s

========================================  ==============================================
figure (sign-off parasitics)              value
========================================  ==============================================
setup WNS, func                           +20.4 ps (SS), +214.4 ps (TT), +270.9 ps (FF)
setup WNS, shift (10 ns)                  +8,355 ps (SS)
hold WNS, func and shift                  +4.4 ps (FF), +14.7 ps (TT), +17.4 ps (SS)
slew, capacitance                         every pin within Liberty's limits
========================================  ==============================================

Own checks
----------

==========================================  ==============================================
check                                       result
==========================================  ==============================================
clk skew, func (FF, SS, TT)                 32.8, 37.1, 34.3 ps (limit 80)
clk skew, shift (FF, SS, TT)                43.2, 49.7, 44.8 ps
clk insertion (FF, SS, TT)                  210.8, 319.7, 248.6 ps (limit 350)
clk_axi skew / insertion, SS                20.8 / 343.7 ps (limit 80 / 420)
slowest clock-tree pin, TT                  107.4 ps at ``clockgate$_75/CLK``; the SDC
                                            sets no clock slew limit, and on the layout of
                                            149a05e the sign-off gave 46.6 ps of clock-pin
                                            slew where this check saw 81.5 ps at a clock
                                            gate, so its item does not count these pins
SLVT share                                  6.7% of 107,265 cells (limit 28%)
hold buffers                                3.9% of cell area, 8,748 buffers (limit 10%)
idle standard-cell power                    3.418 mW in the workload's idle window
                                            against 34.020 mW in its busy window at TT,
                                            10.0% (limit 15%), SRAM power taken out
scan shift                                  16 chains of 1,684 or 1,685 flops pass, 26,950
                                            scan flops, the divider kept out
hand-off views                              LEF, two Liberty models, two SPEF, two SDC,
                                            netlist and GDS written and checked
==========================================  ==============================================

The SRAM insertion table for the hand-off is written with the clock check: the 18 SRAM
clock pins are clocked 1.2 to 21.4 ps after the mean flop arrival of their clock, at every
mode and corner. Figures that involve the SRAMs rest on their typical view and are
estimates.
