Second sign-off
===============

``make signoff`` rebuilt the layout from commit c6c6aff (RTL ee382a7, the divider out of
the chains and the hold pads at global route) and ran the whole sign-off on it. Excerpts
of the report are in ``signoff_second.txt``. The verdict was SIGNOFF FAIL, with 21 checks
passed.

Failing items
-------------

============================================  ================================  ===========================
item                                          figure                            cause
============================================  ================================  ===========================
gatesim, drc ``rule/M4.S.2``                  nothing failed under their rows   stale rows in
                                                                                ``signoff/pending``
electrical ``slew/func/SS``, ``slew/shift``   ``hold_pad27737/A`` 328.4 ps,     a hold pad placed far from
                                              limit 320 ps                      its pin by the tool
sdc, constrained, exceptions, clocks          not reported                      the record of what the
                                                                                exceptions cover did not
                                                                                end within 60 minutes
record                                        no ``runs/signoff.csv``           no run has recorded yet
============================================  ================================  ===========================

The gate-level runs all passed (20 of 20 items), and DRC found no violation outside the 15
rule classes that stock blocks break too (101,319 markers there, not judged), so the
M4.S.2 markers of the first sign-off are gone with the SRAM pins in the GDS.

Diagnosis and fix
-----------------

- Stale rows. ``signoff/pending`` now lists only what still fails.
- Slew. ``insert_buffer`` without a location put one of the 79 hold pads away from the
  SRAM pin that it serves, so the driver's long wire ended at the pad's input. The global
  route stage now places each pad beside its pin (commit c9bb237).
- Time-out. The exception record took 53 minutes in a run of the timing group alone and
  ran past the 60 minutes that the default patience of 3 gives in the whole run, where
  other checks share the cores. The configuration now sets ``patience = 6``.

Figures
-------

=====================================  ===============================================
figure (sign-off, this layout)         value
=====================================  ===============================================
setup WNS, func                        +20.3 ps (SS), +215.3 ps (TT), +271.9 ps (FF)
hold WNS, func and shift               +5.6 ps (FF), +14.6 ps (TT), +17.3 ps (SS)
static IR drop                         9.9 mV, 1.41% (limit 3%)
power, workload's busy window (TT)     130.8 mW, of which SRAMs 96.8 mW (estimate)
cells                                  87,153 after synthesis, 107,265 placed
cell area / utilization                18,183 um2 of standard cells, 57.4% of the core
wire length                            1.151 m on M2 to M7, 1,233,433 vias
router markers / DRC violations        0 / 0
coverage / mutants                     99.7% lines, 99.2% branches / 93.3% all, 90%
                                       control
cycles per line (workload)             1.966
=====================================  ===============================================

The own checks on this layout's parasitics passed: clk skew 31.5 to 48.1 ps and insertion
at most 318.6 ps (SS), clk_axi skew at most 20.8 ps and insertion at most 344.3 ps (SS),
SLVT 6.7% of cells, hold buffers 3.9% of cell area, and the floorplan targets. The own
steps of ``make signoff`` after the sign-off command were stopped once the pad fix had
made this layout stale. Figures that involve the SRAMs rest on their typical view and
are estimates.
