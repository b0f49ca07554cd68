Placed trial at 909 ps
======================

Release 1.1's RTL (1.0's RTL with the ECO change) was synthesized with the grade's
constraints (clk 909 ps, clk_axi 1,818 ps, port budgets unchanged in ns) and laid out with
release 1.0's floorplan and stage scripts, scan flops, clock gates, OCV derates and
uncertainty included (``make grade-trial``, which builds into ``build/g1100/trial``).
Synthesis gave 86,016 cells and 40,632 um2 (85,857 and 40,593 um2 at 1.0 GHz).

Failing endpoints by class
--------------------------

The placed design was given the flow's clock tree with no timing repair and timed at the
slow corner. The table below is written by ``flow1100/timing_table.py`` from that report
(one path an endpoint). Skew is the capture register's clock arrival less the launch
register's, so a negative figure costs setup. Configuration paths start at a ``u_regs.cfg_*``
register on ``clk_axi``. The bank read-modify-write is the class ``SRAM to SRAM`` in
``u_live``.

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - clocks
     - class
     - endpoints
     - worst (ps)
     - TNS (ns)
     - depth (median, max)
     - skew (mean ps)
   * - u_regs
     - u_regs
     - clk_axi to clk
     - logic
     - 31
     - -141.8
     - -1.91
     - 11, 15
     - -93.4
   * - u_swap
     - u_pack_hot
     - clk to clk
     - logic
     - 6
     - -105.0
     - -0.32
     - 19, 20
     - -70.5
   * - u_pack_hot
     - u_live
     - clk to clk
     - logic
     - 2
     - -77.3
     - -0.12
     - 16, 16
     - -73.5
   * - u_swap
     - u_pack_cold
     - clk to clk
     - logic
     - 4
     - -74.5
     - -0.18
     - 20, 20
     - -65.2
   * - u_extr
     - u_extr
     - clk to clk
     - logic
     - 90
     - -57.6
     - -1.02
     - 11, 21
     - -48.0
   * - u_live
     - top
     - clk to clk
     - from SRAM
     - 6
     - -51.2
     - -0.15
     - 16, 18
     - -102.6
   * - u_regs
     - u_pack_cold
     - clk_axi to clk
     - from configuration
     - 10
     - -49.5
     - -0.20
     - 24, 26
     - -102.5
   * - u_regs
     - u_swap
     - clk_axi to clk
     - from configuration
     - 8
     - -44.9
     - -0.25
     - 27, 28
     - -105.4
   * - u_live
     - u_live
     - clk to clk
     - SRAM to SRAM
     - 5
     - -40.7
     - -0.12
     - 16, 19
     - -48.0
   * - u_regs
     - u_pack_hot
     - clk_axi to clk
     - from configuration
     - 12
     - -39.8
     - -0.26
     - 27, 29
     - -101.7
   * - u_pack_hot
     - u_pack_hot
     - clk to clk
     - logic
     - 7
     - -35.0
     - -0.09
     - 23, 24
     - -58.6
   * - u_live
     - u_live
     - clk to clk
     - from SRAM
     - 107
     - -34.8
     - -1.10
     - 20, 22
     - -66.6
   * - u_live
     - u_live
     - clk to clk
     - logic
     - 3
     - -26.0
     - -0.04
     - 15, 19
     - -54.9
   * - u_extr
     - u_extr
     - clk to clk
     - into SRAM
     - 5
     - -23.5
     - -0.04
     - 15, 16
     - -46.6
   * - u_pack_cold
     - u_pack_cold
     - clk to clk
     - logic
     - 1
     - -10.0
     - -0.01
     - 21, 21
     - -57.1
   * - u_extr
     - u_pack_cold
     - clk to clk
     - logic
     - 2
     - -9.2
     - -0.01
     - 16, 20
     - -57.4
   * - port
     - u_swap
     - clk to clk
     - logic
     - 1
     - -6.7
     - -0.01
     - 5, 5
     - -53.7

300 failing endpoints, worst -141.8 ps, TNS -5.81 ns.

Every failing class carries 47 to 105 ps of negative skew on this unrepaired tree. The
``clk_axi`` paths (configuration registers and the AXI read mux in ``u_regs``) launch 90 to
105 ps late, because that branch passes the divider flop, the clock select and the register
file's gate, as at 1.0 GHz.

After the flow's repair
-----------------------

The same trial was taken through the flow's clock tree, global route, detailed route and
fill with no change, and the routed layout was timed by the sign-off's own extraction and
timer (``signoff run --only slack,electrical``, func mode only: the run was stopped by its
30-minute time-out before the shift mode).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - source
   * - placed, tree, no repair
     - -141.8
     - -5.81
     - not read
     - table above
   * - clock tree, repaired
     - +7.2
     - 0
     - +5.2
     - flow estimate, both corners
   * - global route
     - +21.0
     - 0
     - +9.8
     - flow estimate, both corners
   * - routed, func, SS setup / FF hold
     - +28.4
     - 0
     - +3.2 (SS +19.8)
     - sign-off timer on its extraction

The repaired tree stage held 8.8% SLVT cells and 2.6% of the cell area in hold buffers;
global route had no overflow and detailed routing ended with no violation.

The routed endpoints within 60 ps of failing, by class:

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - class
     - endpoints
     - worst (ps)
   * - u_regs
     - u_pack_hot
     - from configuration (``clk_axi``)
     - 11
     - +28.4
   * - u_regs
     - u_swap
     - from configuration (``clk_axi``)
     - 8
     - +29.2
   * - u_live
     - u_live
     - from SRAM
     - 38
     - +35.6
   * - u_live
     - u_live
     - SRAM to SRAM (bank read-modify-write)
     - 9
     - +42.3
   * - u_regs
     - u_regs
     - AXI read mux (``clk_axi`` to ``clk``)
     - 9
     - +42.9
   * - u_regs
     - u_pack_cold
     - from configuration (``clk_axi``)
     - 8
     - +43.0
   * - u_pack_hot, u_swap, u_extr
     - u_pack_hot, u_pack_cold, u_extr
     - logic
     - 20
     - +46.0

What the grade takes from it
----------------------------

- The ten worst routed paths start at ``cfg_rmap_base`` with their launch at 379 ps on the
  ``clk_axi`` branch, against about 280 ps at ``clk`` registers. The grade's first RTL change
  moves the configuration registers that feed ``clk`` logic onto ``clk`` flops that load on
  ``axi_edge``, which puts their launch on the ``clk`` tree.
- No other class fails after the flow's repair, so no other RTL change was made for timing.
  The bank read-modify-write keeps 42 ps, the least of the SRAM classes; it is followed in the
  grade's worst-path record.
- Hold at FF (+3.2 ps) is the thinnest figure. The grade plans hold with more margin in the
  flow's repair instead of padding at the end.
