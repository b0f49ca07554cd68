Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS,
0.63 V, 100 C) in mode ``func`` with 5% OCV and 30 ps setup uncertainty. Before the clock
tree they use ideal clocks and estimated wires. Figures that rest on the macros' typical
views are estimates. The RTL column names the last commit that changed ``rtl/``.

RTL freeze is at commit ee382a7. The runs from ``port_skew_divider.rst`` on are of the
frozen RTL, and the outline that its netlist gives at 52% starting utilization is fixed
in the settings: core 280.854 x 281.070 um, die 285.174 x 285.390 um.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - units in progress
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,900 (75,530 cells)
     - trial_netlist.rst
   * - trial placement
     - units in progress
     - detailed placement
     - -212
     - -1.42
     - not run
     - n/a
     - n/a
     - not recorded
     - trial_netlist.rst
   * - SWAP_ENTRIES sizing
     - 45fc959
     - testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trial_netlist.rst
   * - placement with the reset exception
     - 45fc959
     - detailed placement
     - +24
     - 0.00
     - not run
     - n/a
     - n/a
     - 13,750 (86,911 cells)
     - trial_netlist.rst
   * - first clock tree, SRAMs on far leaves
     - 45fc959
     - clock tree
     - -143
     - -12.37
     - -224
     - n/a
     - n/a
     - not recorded
     - clock_tree_first.rst
   * - clock tree with copied leaf buffers at the SRAMs
     - 45fc959
     - detailed routing
     - +28 (global route)
     - 0.00
     - +5
     - 0
     - 15 router markers
     - not recorded
     - clock_tree_first.rst, route_first.rst
   * - bitmaps four rows apart, first sign-off
     - 45fc959
     - sign-off
     - +26
     - 0.00
     - +5.6 (FF)
     - 0
     - 0 router markers, 90 M4.S.2
     - 18,625 (109,704 cells)
     - signoff_first.rst
   * - SRAMs left on their branch, SRAM abstracts out of the GDS
     - 45fc959
     - GDS, sign-off timing only
     - +41
     - 0.00
     - +3.7 (FF)
     - 0
     - 0 router markers, drc not run
     - 18,385 (109,265 cells)
     - clock_tree_srams.rst
   * - current RTL rebuilt, timing group only (port skew at the divider)
     - ee382a7
     - sign-off timing
     - +56.7
     - 0.00
     - +5.1 (FF)
     - 0
     - 0 router markers, drc not run
     - not recorded
     - port_skew_divider.rst
   * - divider out of the chains, hold pads at global route, second sign-off
     - ee382a7
     - sign-off
     - +20.3
     - 0.00
     - +5.6 (FF)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,183 (107,265 cells)
     - signoff_second.rst
   * - hold pads beside their pins (final layout), timing group and own checks
     - ee382a7
     - sign-off timing
     - +20.4
     - 0.00
     - +4.4 (FF)
     - 0
     - 0 router markers, drc not run
     - 18,183 (107,265 cells)
     - layout_final.rst
   * - clock-path transition limit in the SDC, tree rebuilt to it
     - ee382a7
     - GDS, own extraction and clock check
     - +24.4 (router's timer)
     - 0.00
     - +4.0 (FF)
     - 0
     - 0 router markers, drc not run
     - not recorded
     - clock_slew.rst
   * - whole sign-off of commit 29796ff (SIGNOFF PASS, recorded)
     - 2d3c725 (assertions only)
     - sign-off
     - +23.3
     - 0.00
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,305 (107,633 cells)
     - signoff_final.rst, worst_paths.rst
   * - release run of commit f56de91 (SIGNOFF PASS at the release bars)
     - 2d3c725 (assertions only)
     - sign-off
     - +23.3
     - 0.00
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,305 (107,633 cells)
     - signoff_release.rst
   * - stuck-at coverage of the release run's layout netlist (own fault simulator)
     - 2d3c725 (assertions only)
     - layout netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fault_coverage.rst
   * - release 1.1 ECO, first RTL draft (estimates from global-route parasitics)
     - eco/rtl.patch of 6769175
     - ECO detailed route
     - -399.6
     - n/a
     - -3.1 (FF)
     - 0
     - 0 router markers
     - n/a (1,840 cells copied, 1,436 removed)
     - eco_rounds.rst
   * - release 1.1 ECO, reshaped RTL, gates lifted (estimates)
     - eco/rtl.patch of c764c16
     - ECO detailed route
     - +14.6
     - 0.00
     - -1.9 (FF)
     - 0
     - 0 router markers
     - n/a (815 cells added)
     - eco_rounds.rst
   * - release 1.1 ECO of commit 62e8652, whole sign-off stopped after 44 minutes
     - eco/rtl.patch of c764c16
     - sign-off (22 items passed)
     - +21.6
     - 0.00
     - -4.1 (FF shift)
     - 0
     - 0 router markers, 0 DRC violations
     - n/a (815 cells added)
     - eco_rounds.rst
   * - release 1.1 ECO of commit e60f5c4, frozen, slack and electrical run alone
     - eco/rtl.patch of c764c16
     - sign-off items
     - +22.5
     - 0.00
     - +3.6 (FF func)
     - 0
     - 0 router markers
     - n/a (736 cells added)
     - eco_rounds.rst
   * - release 1.1 ECO layout of e60f5c4, whole sign-off with --record on d2d81f0 (SIGNOFF PASS)
     - eco/rtl.patch of c764c16
     - sign-off
     - +22.5
     - 0.00
     - +3.6 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,416.5 (736 cells added, 76 removed)
     - signoff_eco.rst
   * - release 1.1 ECO layout of e60f5c4, run at the release bars on e2345a6 (SIGNOFF PASS)
     - eco/rtl.patch of c764c16
     - sign-off
     - +22.5
     - 0.00
     - +3.6 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,416.5 (736 cells added, 76 removed)
     - signoff_eco.rst
   * - make signoff --release from a clean clone of d003e3e: 1.0 rebuilt and signed off (SIGNOFF PASS); 1.1 errored on the unbuilt patched bench
     - 2d3c725; eco/rtl.patch of c764c16
     - sign-off
     - +23.3 (1.0)
     - 0.00
     - +3.7 (1.0, FF shift)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,305.0 (1.0)
     - make_signoff.rst
   * - 1.1 sign-off at the release bars again in that build, after the fix of d908f64 (SIGNOFF PASS tunja_sc_eco)
     - eco/rtl.patch of c764c16
     - sign-off
     - +22.5
     - 0.00
     - +3.6 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,416.5 (736 cells added, 76 removed)
     - make_signoff.rst
   * - 1.2 trial: 1.1's RTL at 909 ps, placed with the tree and no repair
     - build/eco/rtl (1.1)
     - detailed placement
     - -141.8
     - -5.81
     - not read
     - n/a
     - n/a
     - not recorded (86,016 cells)
     - trial_1100.rst
   * - 1.2 trial routed with the flow's repair (sign-off timer, func)
     - build/eco/rtl (1.1)
     - routing
     - +28.4
     - 0.00
     - +3.2 (FF func)
     - 0
     - 0 router markers
     - 18,435.6 (107,616 cells)
     - trial_1100.rst
   * - 1.2 round 1: configuration copies, 22 swap entries, hold margin 12 ps
     - c5ee50d (rtl1100)
     - routing
     - +25.9
     - 0.00
     - +6.5 (FF)
     - 0
     - 0 router markers
     - 19,011.8 (113,847 cells)
     - rounds_1100.rst
   * - 1.2 sign-off with --record (SIGNOFF PASS tunja_sc_1100, 29 passed), own checks passed
     - c5ee50d (rtl1100)
     - sign-off
     - +25.9
     - 0.00
     - +6.5 (FF func and shift)
     - 0
     - 0 router markers, 0 DRC violations
     - 19,011.8 (113,847 cells)
     - signoff_1100.rst
   * - 1.2 round 2, mended RTL, first layout: sign-off with --record (SIGNOFF PASS, 29 passed); own insertion check 355.5 ps, over 350
     - 29cf394 (rtl1100)
     - sign-off
     - +28.9
     - 0.00
     - +3.3 (SS func), +0.3 (SS shift), +4.5 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,249.1 (103,876 cells)
     - rounds_1100.rst
   * - 1.2 round 2, resized clock tree: sign-off with --record, own checks passed
     - 838f6ff (rtl1100)
     - sign-off
     - +43.7
     - 0.00
     - +14.0 (SS func), +1.7 (FF shift), +8.6 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,395.9 (103,339 cells)
     - signoff_1100.rst
   * - 1.2 round 3, EPOCH behind INIT, first layout: sign-off with --record (SIGNOFF FAIL, slack: hold -1.1 ps at FF on one port input)
     - 71e88ac (rtl1100)
     - sign-off
     - +6.6
     - 0.00
     - +27.5 (SS func), -0.9 (FF shift), -1.1 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,148.9 (102,126 cells)
     - rounds_1100.rst
   * - 1.2 round 3, hold ECO stage: sign-off with --record (SIGNOFF PASS, 29 passed), own checks passed
     - 71e88ac (rtl1100)
     - sign-off
     - +6.6
     - 0.00
     - +27.6 (SS func), +6.0 (FF shift), +7.0 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,153.7 (102,192 cells)
     - signoff_1100.rst
   * - 1.2 release run: make signoff SIGNOFF_ARGS=--release from a fresh clone of 754572f (SIGNOFF PASS, 30 passed, record equal)
     - 71e88ac (rtl1100)
     - sign-off
     - +6.6
     - 0.00
     - +27.6 (SS func), +6.0 (FF shift), +7.0 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,153.7 (102,192 cells)
     - signoff_release_1100.rst
   * - rebuild of 1.0, 1.1 and 1.2 from a clean clone of 5a319ab
     - all three
     - final views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equal byte for byte
     - clean_rebuild_1100.rst
   * - 1.2 round 4, first cycle after reset and divider stop, first layout: sign-off with --record (SIGNOFF PASS, 29 passed), own clock check failed (insertion 378.1 ps at SS)
     - b005849 (rtl1100)
     - sign-off
     - +45.9
     - 0.00
     - +20.3 (SS func), +10.9 (FF shift), +10.9 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,333.3 (104,893 cells)
     - rounds_1100.rst
   * - 1.2 round 4, clk_axi_phase register beside the clock root: sign-off with --record (SIGNOFF PASS, 28 passed), own checks passed
     - b005849 (rtl1100)
     - sign-off
     - +52.1
     - 0.00
     - +18.9 (SS func), +8.5 (FF shift), +10.5 (FF func)
     - 0
     - 0 router markers, 0 DRC violations
     - 18,225.4 (103,284 cells)
     - signoff_1100.rst
