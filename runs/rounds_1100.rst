Rounds of the 1,100 MHz grade
=============================

Two layouts decided the grade. The first is the placed trial of release 1.1's RTL at
909 ps (``runs/trial_1100.rst``), laid out with release 1.0's scripts. The second is the
grade itself (``make grade-final``), built from ``rtl1100/`` and ``flow1100/``.

Round 1: configuration copies, 22 swap entries, hold margin
------------------------------------------------------------

The trial's ten worst routed paths started at ``cfg_rmap_base`` on the ``clk_axi`` branch,
whose launch came at 379 ps against about 280 ps at the ``clk`` registers that capture
them. Its hold at FF after routing was +3.2 ps. Three changes went into the grade together,
each at its own cause:

- The configuration registers that ``clk`` logic reads got ``clk`` copies behind the root
  gate ``u_gate_config``, which loads them on ``axi_edge`` (G-03). Their paths now launch
  from the ``clk`` tree.
- SWAP_ENTRIES went from 20 to 22, which the line rate at 44 and 36 cycles needs (G-01).
  It adds two entries of location compares on the notice path.
- The hold margin of the tree and global-route repairs went from 5 to 12 ps, and the
  global-route pads aim at 15 ps, so that hold at FF is planned with margin in place of
  pads at the end.

The die, core, ports, pins, macro places and every other setting stayed as in the trial.

.. list-table::
   :header-rows: 1

   * - figure
     - trial (1.1 RTL)
     - grade, round 1
     - source
   * - synthesized cells
     - 86,016
     - 87,971
     - synthesis
   * - placed setup WNS / TNS, ideal clocks (global, detailed placement)
     - -115.4 / -5.94 ns, -66.4 / -0.67 ns
     - -52.2 / -0.19 ns, -33.4 / -0.04 ns
     - flow estimate, slow corner
   * - setup WNS after the tree's repair (estimate)
     - +7.2 ps
     - +20.8 ps
     - flow, both corners
   * - setup and hold WNS at global route (estimate)
     - +21.0, +9.8 ps
     - +19.5, +13.8 ps
     - flow, both corners
   * - routed setup WNS, func SS
     - +28.4 ps
     - +25.9 ps
     - sign-off timer
   * - routed hold WNS, func SS and FF
     - +19.8, +3.2 ps
     - +21.3, +6.5 ps
     - sign-off timer
   * - routed endpoints within 60 ps, configuration class
     - 27 (worst +28.4 ps)
     - 19 (worst +25.9 ps)
     - sign-off timer, func SS
   * - routed endpoints within 60 ps, bank read-modify-write (SRAM to SRAM)
     - 9 (worst +42.3 ps)
     - 10 (worst +39.4 ps)
     - sign-off timer, func SS
   * - routed endpoints within 60 ps, all classes
     - 107
     - 41
     - sign-off timer, func SS
   * - cells after routing, SLVT share
     - 107,616, 6.5%
     - 113,847, 7.0%
     - signoff/check_cells.py
   * - hold buffers (share of cell area)
     - 9,370 (4.2%)
     - 13,408 (5.9%)
     - signoff/check_cells.py

The grade's placed WNS of -33.4 ps is 3.7% of the period, within the 5% aimed at before
routing. The copies took the configuration class out of the placed table's worst rows, but
after the tree's repair the routed worst path still starts at a copy (``cfg_rmap_base[1]``
to the hot writer's ``wr_addr``): the repair stops at its target, and the copies' gate
sits at the end of a chain of tree buffers, so their launch is 348 ps against a capture at
294 ps. The SRAM-to-SRAM class of the bank read-modify-write kept +39.4 ps and was left as
it is, as G-05 asks, with no register added. Hold at FF doubled, for 4,038 more hold
buffers.

The trial's routed figures come from ``signoff run --only slack,electrical`` on its layout
(func mode; the shift mode was not reached before the run's time-out). The grade's come
from ``signoff run --only parasitics`` on its layout, whose extraction the own checks also
read. The clock tree was not planned for a shorter insertion in this round: the own clock check
reads 338.2 ps at SS (clk_axi 364.4 ps) against 313.1 ps in release 1.0, within the
350 ps limit, with skew of 17.5 to 41.8 ps. Idle power is 11.5% of full load and the SLVT
share 7.0%. With every target met by the first round, no violation was left for an ECO
stage, and none was run.

Round 2: the mended RTL, and the clock tree resized
---------------------------------------------------

The seven mends of ``runs/mends_1100.rst`` changed the RTL and the SDC, so the grade was
synthesized and laid out again with the same floorplan, pins and settings. Synthesis gave
78,334 cells against 87,971. The first layout of the mended RTL (commit 29cf394) passed the
whole sign-off with ``--record`` (``SIGNOFF PASS tunja_sc_1100: 29 passed`` in 1 h 10 min),
and every own check but one passed on the extraction of an ``--only parasitics`` run of the
same layout:

::

    FAIL insertion/func/SS/clk: 355.5 ps, limit 350
    FAIL insertion/shift/SS/clk: 355.5 ps, limit 350

The latest branch ran from the root through three buffers to the cold packer's unit gate
(the RTL's ``ICGx1_ASAP7_75t_R``, 27 to 34 ps), five trunk buffers, an inferred clock gate
and a leaf ``BUFx4`` that took 43.5 ps; a trunk ``BUFx4`` took 36.7 ps. Two changes went into
the clock tree stage, each at one of those stages: the ten unit gates are sized up to
``ICGx3_ASAP7_75t_SL`` (the same function) before the tree is built, and the tree is built
from x6 and larger buffers. Buffers alone gave 349.9 ps, which left 0.1 ps; both together
gave 339.7 ps. The layout with both (commit 838f6ff) is the signed-off one.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1
     - round 2, first layout (29cf394)
     - round 2, resized tree (838f6ff)
     - source
   * - synthesized cells
     - 87,971
     - 78,334
     - 78,334
     - synthesis
   * - setup and hold WNS at global route (estimate)
     - +19.5, +13.8 ps
     - +17.9, +13.5 ps
     - +43.8, +13.0 ps
     - flow, both corners
   * - insertion at SS, clk and clk_axi
     - 338.2, 364.4 ps
     - 355.5, 366.7 ps
     - 339.7, 357.6 ps
     - signoff/check_clock_tree.py
   * - skew at SS, func
     - 41.8 ps
     - 51.1 ps
     - 38.8 ps
     - signoff/check_clock_tree.py
   * - cells after routing, SLVT share
     - 113,847, 7.0%
     - 103,876, 8.7%
     - 103,339, 12.4%
     - signoff/check_cells.py
   * - hold buffers (share of cell area)
     - 13,408 (5.9%)
     - 13,153 (5.9%)
     - 13,046 (5.8%)
     - signoff/check_cells.py
   * - routed setup WNS, func SS (sign-off)
     - +25.9 ps
     - +28.9 ps
     - +43.7 ps
     - sign-off timer
   * - routed hold WNS, func SS and FF, shift FF (sign-off)
     - +20.3, +6.5, +6.5 ps
     - +3.3, +4.5, +3.5 ps
     - +14.0, +8.6, +1.7 ps
     - sign-off timer
   * - port skew
     - 22.1 ps
     - 35.0 ps
     - 38.5 ps
     - sign-off clocks

Both layouts of round 2 passed the whole sign-off with ``--record``; the second's record
replaced the first's in ``runs/signoff.csv``. The own checks of the second all passed
(``runs/signoff_1100.rst``). Hold in mode shift at FF is the thinnest figure, +1.7 ps on a
scan hop in the register file, after the 8 ps hold uncertainty. No violation was left for
an ECO stage, and none was run.

Round 3: EPOCH behind INIT, and a hold ECO stage
------------------------------------------------

The eighth mend (``runs/mends_1100.rst``) changed the register file, so the grade was
synthesized and laid out again with the same floorplan, pins and settings: 78,167 cells.
Its first layout (commit c451aab) passed every sign-off check but one (``SIGNOFF FAIL
tunja_sc_1100: 28 passed; failed: slack``):

::

    fail hold/func/FF: -0.001077 ns (at least 0), ntc_location[23] to u_live.port_loc[23]$_DFF_P_/D; 1 of 86950 endpoints miss
    fail hold/shift/FF: -0.000878 ns (at least 0), ntc_location[23] to u_live.port_loc[23]$_DFF_P_/D; 1 of 58224 endpoints miss

The end is a port input that already had two hold buffers. The global-route pads work on
estimated wires, and on the platform's extraction of the routed layout the router's timer
read this end at +4.8 ps, 5.8 ps better than sign-off, with its capture clock 3.5 ps
earlier there. The flow gained a stage on the routed database, ``7_hold``
(``flow1100/hold_eco.tcl``, ``make grade-hold-eco``): each mode lists its ends under 12 ps
of hold slack on that extraction with the fast corner alone, and one session pads each with
a ``BUFx2`` beside its pin while the pin keeps 60 ps of setup slack, then routes only the
touched nets again. On this layout it listed 75 ends and padded 66; the other nine are
output ports with 16.9 ps or more, left as they are. The router left 0 markers. Commit
4172330 is the resulting layout.

.. list-table::
   :header-rows: 1

   * - figure
     - round 2 (838f6ff)
     - round 3, first layout (c451aab)
     - round 3, hold ECO (4172330)
     - source
   * - synthesized cells
     - 78,334
     - 78,167
     - 78,167
     - synthesis
   * - setup and hold WNS at global route (estimate)
     - +43.8, +13.0 ps
     - -0.4, +13.5 ps
     - -0.4, +13.5 ps
     - flow, both corners
   * - routed hold WNS on the flow's extraction, fast corner
     - not run
     - +2.7 ps
     - +12.0 ps
     - flow1100/hold_eco.tcl
   * - routed setup WNS, func SS (sign-off)
     - +43.7 ps
     - +6.6 ps
     - +6.6 ps
     - sign-off timer
   * - routed hold WNS, func SS and FF, shift FF (sign-off)
     - +14.0, +8.6, +1.7 ps
     - +27.5, -1.1, -0.9 ps
     - +27.6, +7.0, +6.0 ps
     - sign-off timer
   * - port skew
     - 38.5 ps
     - 22.4 ps
     - 22.4 ps
     - sign-off clocks
   * - insertion at SS, clk and clk_axi
     - 339.7, 357.6 ps
     - not run
     - 313.9, 336.2 ps
     - signoff/check_clock_tree.py
   * - cells after routing, SLVT share
     - 103,339, 12.4%
     - 102,126 placed
     - 102,192, 8.6%
     - sign-off placement, signoff/check_cells.py
   * - hold buffers (share of cell area)
     - 13,046 (5.8%)
     - not run
     - 11,870 (5.4%)
     - signoff/check_cells.py
   * - idle standard-cell power
     - 13.8% of full load
     - not run
     - 14.2% (4.25 of 29.90 mW)
     - signoff/idle_power.py

The setup margin at SS fell from +43.7 to +6.6 ps with the new placement: the worst path is
again the bank read-modify-write from a utilization SRAM back to itself, which the grade
keeps without a register (G-05), and global route already read it at -0.4 ps. The own checks
of the first layout were stopped when its sign-off failed. Those of the ECO layout ran on a
second build of commit 4172330's layout, byte-identical in its DEF and netlist, with the
extraction of ``signoff run --only parasitics,slack,corners`` of that build.

Round 4: the first cycle after reset, the divider in reset, and the clock root
-------------------------------------------------------------------------------

The ninth and tenth mends (``runs/mends_1100.rst``) changed the clock root, the register
file's ports, the DRAM port and the swap tracker, so the grade was synthesized and laid out
again with the same floorplan, pins and settings. Synthesis gave 79,499 cells against
78,167, for 0.2% more area (40,178.7 against 40,090.9 um2) and the same 27,560 registers
and 1,167 inferred clock gates. The mapping moved from AO32 cells to more AO22 and AO222
cells, as the synthesis estimate went from 10 ps to spare to none. We did not trace it
further.

The first layout (commit 7b42544) passed the whole sign-off with ``--record`` (``SIGNOFF
PASS tunja_sc_1100: 29 passed`` in 1 h 24 min), with setup at +45.9 ps. Its own clock check
failed:

::

    FAIL insertion/func/SS/clk: 378.1 ps, limit 350
    FAIL insertion/shift/SS/clk: 378.1 ps, limit 350

Every ``clk`` register was about 64 ps later than in round 3, the registers of the clock
root too. The root net carries the unit gates together with the registers that ``clk``
clocks ahead of them (the reset registers, the quiet window, ``axi_edge``,
``clk_axi_phase``), and the tree builder balances that net to its farthest sink. The placer
had put the ``clk_axi_phase`` register beside its port on the north edge, 140 um from the
root, where round 3 had it 70 um east of it, and the builder then set a chain of five
buffers ahead of every unit gate (the cold packer's gate at 161 ps, against two buffers in
round 3). The register now takes the next place after the root cells
(``clock_root_registers`` in ``flow1100/settings.tcl``), which keep their own places. A
first try that put it into the sorted list of root cells moved every root cell by one place,
clocked the divider 48 ps later and needed 516 hold pads, and was not kept. On the flow's own
extraction the latest ``clk`` pin came at 399.9 ps in the first layout, 351.4 ps in the
second and 331.8 ps in round 3. The second layout (commit fb7b518) is the signed-off one.

.. list-table::
   :header-rows: 1

   * - figure
     - round 3 (4172330)
     - round 4, first layout (7b42544)
     - round 4, root register (fb7b518)
     - source
   * - synthesized cells
     - 78,167
     - 79,499
     - 79,499
     - synthesis
   * - setup and hold WNS at global route (estimate)
     - -0.4, +13.5 ps
     - +33.3, +13.9 ps
     - +41.2, +14.2 ps
     - flow, both corners
   * - hold ends padded by the hold ECO stage
     - 66
     - 48
     - 56
     - flow1100/hold_eco.tcl
   * - routed setup WNS, func SS (sign-off)
     - +6.6 ps
     - +45.9 ps
     - +52.1 ps
     - sign-off timer
   * - routed hold WNS, func SS and FF, shift FF (sign-off)
     - +27.6, +7.0, +6.0 ps
     - +20.3, +10.9, +10.9 ps
     - +18.9, +10.5, +8.5 ps
     - sign-off timer
   * - port skew
     - 22.4 ps
     - 34.6 ps
     - 33.1 ps
     - sign-off clocks
   * - insertion at SS, clk and clk_axi
     - 313.9, 336.2 ps
     - 378.1, 394.0 ps
     - 328.7, 343.2 ps
     - signoff/check_clock_tree.py
   * - skew, every corner and mode
     - 8.1 to 44.7 ps
     - 10.9 to 54.7 ps
     - 6.4 to 56.1 ps
     - signoff/check_clock_tree.py
   * - cells after routing, SLVT share
     - 102,192, 8.6%
     - 104,893, 8.4%
     - 103,284, 8.3%
     - signoff/check_cells.py
   * - hold buffers (share of cell area)
     - 11,870 (5.4%)
     - 12,963 (5.9%)
     - 11,901 (5.4%)
     - signoff/check_cells.py
   * - idle standard-cell power
     - 14.2% (4.25 of 29.90 mW)
     - not run
     - 13.8% (4.09 of 29.56 mW)
     - signoff/idle_power.py

The first layout's other own checks passed up to the scan capture (idle power 13.6% of full
load) and were stopped in the stuck-at run, since the layout was to be replaced. Those of the second
ran on the same build as its record run, with the extraction of ``signoff run --only
parasitics,slack,corners`` of that build, which gave the same setup and hold figures.
The hold ECO stage still pads ends on this layout (56, with +9.2 ps of hold before it on
the flow's extraction and +12.0 ps after), so it stays in the flow.
