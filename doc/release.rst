Tunja-SC releases
=================

Release 1.2 is the only release offered. Releases 1.0 and 1.1 are withdrawn: their RTL
shares the seven defects that release 1.2 mends (``runs/mends_1100.rst``), and no new
layout of them was made. Their files stay in the tree, and they build and sign off at
commit ce9fdf5 (``make signoff-1.0``, ``make signoff-1.1``); neither ``make signoff`` nor
CI runs them now. Their notes below describe them as released.

Release 1.2
-----------

Release 1.2 is the 1,100 MHz grade of the block: release 1.1's function with ``clk`` at
0.909 ns and ``clk_axi`` at 1.818 ns, for the expander's DDR5-8800 part, in the same slot
of the chip (specification, section Release 1.2; interface note, section Release 1.2;
integration notes, section Release 1.2). It is a new synthesis and layout, not an ECO. The
review of the grade is in the design review, rows G-01 to G-06.

What changed:

- The configuration registers that ``clk`` logic reads (150 bits: CTRL's enable and
  bucket, DATA_BASE, RMAP_BASE, COLD_AGE, DRAIN_INTERVAL, FLUSH_WAIT, the free-segment low
  mark and the command arguments) have ``clk`` copies behind the root gate
  ``u_gate_config``, which loads them on ``axi_edge``. Every copy changes at the same
  ``clk`` edge as its ``clk_axi`` register did in 1.1, a base written while cleaning
  included, and an assertion holds each copy equal to its register.
- SWAP_ENTRIES is 22 (20 in 1.1), the smallest value that holds 2.0 cycles a line with the
  chip's latencies held in ns (44-cycle DRAM read, 36-cycle translation round trip).
- Every bound that the interface states in cycles stays in cycles and is restated in ns
  at both clocks; firmware sets DRAIN_INTERVAL to 71 to keep 64 ns of notice latency.
- The die, core, ports, pin places and pin order are release 1.0's, and the grade's
  abstract equals ``views/tunja_sc.lef``. Macro places and the floorplan are 1.0's.

Mended in the grade's RTL and constraints, in one new synthesis and layout
(``runs/mends_1100.rst``; each has a test in the grade's bench files that failed before):

- A destination filled to 16,384 lines is written CLOSED with its totals once its last
  swap has resolved, whatever its last line's size; before, it waited for the stream's
  next line.
- A CLOSE taken while every slot is in the bitmap sweep after reset starts a pass when the
  sweep ends.
- All eight victim slots fill; before, a nomination half ended with two slots free.
- A victim's map is read at one beat a cycle up to a read latency of 60 cycles, the figure
  that the 64 outstanding reads cover with the block's own registers in the loop (the
  documents gave 64); before, about 32 reads were in flight for any victim with live
  lines.
- EPOCH goes through the command queue: a write to a full queue is refused, commands run
  in order, and every EPOCH answered OKAY advances the epoch once, at a pass of its own.
- The AXI4-Lite outputs and ``irq`` come from ``clk_axi`` registers alone and change only
  at ``clk_axi`` edges, at reset entry in both divider phases, and are timed as
  ``clk_axi`` paths: the SDC has no false path now, and the chip's SDC needs none. The
  divider runs into a reset until the port has closed, so the port also closes in a
  power-up reset from any state, and then stops high until the reset ends. A
  transfer that the port takes at the first ``clk_axi`` edge that samples ``rst_n`` low
  gets no response.
- A DRAM read or CAS response in the first cycle in which ``rst_n`` is high is discarded
  and counted in CNT_RESP_DISCARDED, as every response of the quiet window is.
- Values that ``clk`` logic hands to ``clk_axi`` logic change only in the ``clk`` cycle that
  ends on a ``clk_axi`` edge, so RTL and netlist simulation answer an access at the same
  edge: BVALID and RVALID rise one ``clk_axi`` edge after the access acts, and ``irq``
  follows IRQ_STATUS one edge later.

The grade builds from ``rtl1100/`` and ``flow1100/`` (with ``flow1100/grade.mk``); its
configuration is ``signoff/tunja_sc_1100.toml`` with the design description
``design1100.json``. Its bench is release 1.1's frozen bench (``tb/`` with
``eco/tb.patch``) run one level down from ``tb/tunja_sc_tb_1100.sv``, which runs the
workload at the grade's latencies, moves both base registers mid-run and checks the
extractor's eight-cycle beat rule, the AXI4-Lite output edges and the response edges in
every run; the directed cases of ``tb/tunja_sc_tb_1100_cases.sv`` run with ``make
grade-cases``.

Views of release 1.2 come from the grade's layout: ``views12/`` holds its abstract and its
timing models at SS, TT and FF, which the grade's configuration holds equal to rebuilt
ones; ``make grade-layout-checks`` builds the SPEF, the SDC of each mode and corner, the
netlist, the GDS, the scan description and the SRAM insertion table into
``build/g1100/flow/views/``.

Sign-off
~~~~~~~~

``signoff run signoff/tunja_sc_1100.toml --record`` on the layout of commit fb7b518 ended
with ``SIGNOFF PASS tunja_sc_1100: 28 passed`` (not applicable: lock, frozen, antenna,
levels, faults, record; the lock, not applicable in the clone where the run was made,
passed in an ``--only lock`` run in the project's checkout) in 1 h 15 min, and ``runs/signoff.csv`` holds its figures
(``runs/signoff_1100.rst``). Every own check passed on the same build with an extraction of
it. No release run (``make signoff SIGNOFF_ARGS=--release`` on a fresh clone) was made of
this layout; the one of commit 754572f is of the layout before the last two mends.

==========================================  ====================================  =======================
target                                      figure                                run
==========================================  ====================================  =======================
line rate at 44 and 36 cycles (at most 2)   1.968 cycles a line, 22 entries       sign-off bench, goals
die (81,385 to 81,386 um2)                  81,385.8 um2, abstract equal to 1.0   sign-off goals, rebuilt
setup at SS, func / shift                   +52.1 ps / +8.46 ns                   sign-off slack
hold at SS and FF, func                     +18.9 ps / +10.5 ps                   sign-off slack
hold at SS and FF, shift                    +30.8 ps / +8.5 ps                    sign-off slack
port skew at SS                             33.1 ps (limit 50)                    sign-off clocks
skew, insertion at SS                       6.4 to 56.1 ps; 328.7 ps              own clock check
                                            (clk_axi 343.2 ps)
clock-path transition                       73.9 ps worst pin (SS), 45.0 ps at    own clock check
                                            register pins (TT)
IR drop (estimate)                          1.50% (10.5 mV)                       sign-off ir
power at TT on the workload (estimate)      135.7 mW                              sign-off power
idle standard-cell power                    13.8% of full load                    own idle power check
SLVT share, hold-buffer area                8.3%, 5.4%                            own cell check
scan chains                                 16 of 1,722 or 1,723 flops; shift     own floorplan and scan
                                            passes; capture matches in 8          checks
                                            patterns
stuck-at coverage                           61.0% fault, 64.8% test coverage      own fault simulator
mutants, coverage                           29 of 30, 19 of 20; 99.7% lines,      sign-off mutants,
                                            99.1% branches                        coverage
==========================================  ====================================  =======================

Equivalence
~~~~~~~~~~~

The grade's synthesized netlist is proven against its RTL, and its placed and routed
netlists against the synthesized one, register by register with ``scan_en`` held low
(``make grade-equivalence``, ``make grade-equivalence-layout``), and the sign-off's equiv
and rtl checks pass. The grade's RTL is not proven against release 1.1's: the mends and
the swap tracker's size change its behaviour at the ports by design.

Known limits
~~~~~~~~~~~~

- Idle power is 13.8% of full load against 15%.
- A four-state simulation of the netlist from X keeps the AXI4-Lite outputs and ``irq``
  unknown after reset: the cell models do not resolve the divider's stop while the port
  register is unknown, which the RTL does (integration notes, section Reset). The
  sign-off's netlist runs start from drawn values and all ones.
- A transfer that the AXI4-Lite port takes at the first ``clk_axi`` edge that samples
  ``rst_n`` low gets no response, so the chip resets its bridge with the block or has no
  transfer pending when it drives ``rst_n`` low (integration notes, section Reset).
- The bench's list is full at twelve runs, the sign-off's bound, so the grade's own checks
  ride in the grade's workload run (base moves) and in every run (beat rule, AXI4-Lite
  output edges, response edges), and the directed cases stand in a second bench that the
  sign-off runs for coverage and mutants only; ``make grade-cases`` runs it in CI and in
  ``make signoff``. The frozen workload at 40 and 32 cycles is not one of the grade's runs.
- The sign-off's rtl check leaves one compare point (the extractor's map admission) to
  simulation; the project's proof of the synthesized netlist covers it.
- Mutant survivors 11 and 99, a unit clock gate held open and the write port's busy flag
  stuck, have no effect that the ports show.
- SWAP_ENTRIES 22 holds 2.0 cycles a line by 0.032.
- Figures that involve the SRAMs rest on their typical-only views and are estimates.

Release 1.1
-----------

Release 1.1 adds the capture of the first dropped notice (NOTICE_ERROR_LOCATION at 0x0C0
and NOTICE_ERROR_INFO at 0x0C4) and the ADD command (OP 7), so that firmware can find the
utilization entry that a dropped notice left one line too high and mend it without losing
the notices that arrive meanwhile (specification, sections Dropped-notice capture and
Table commands; interface note; integration notes, section Firmware). Everything else is
as in release 1.0. The review of the change is in the design review, rows E-01 to E-07.
E-07 corrects the specification of release 1.0: during INIT a notice that finds its bank's
buffer full with two rows ahead is dropped even when its own row is already written, as
the released RTL does.

The change is a functional ECO on the routed database of release 1.0. ``rtl/``, ``tb/``
and ``flow/`` stay as released, and ``make`` rebuilds the 1.0 database byte for byte
(final DEF, layout netlist and database equal to those of the release run). The RTL and
bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``; ``eco/`` holds the netlist
comparison and the layout stages, and ``doc/eco.rst`` the plan with the size of the
change. The ECO layout keeps every 1.0 cell in place and the pins, pin order and outline,
adds 736 cells (183 scan flops and 5 clock gates among them), removes 76 cells whose
cones the change replaces, and keeps the abstract of release 1.0.

Views of release 1.1 come from the ECO layout: ``views11/`` holds its abstract (equal to
``views/tunja_sc.lef``) and its timing models at SS, TT and FF, which the configuration
``signoff/tunja_sc_eco.toml`` holds equal to rebuilt ones; ``make eco-layout-checks`` builds
the SPEF, SDC, netlist, GDS, scan description (16 chains of 1,695 or 1,696 flops) and SRAM
insertion table from it.

Sign-off
~~~~~~~~

Release 1.1 is signed off. ``signoff run signoff/tunja_sc_eco.toml --record`` on commit
d2d81f0 ended ``SIGNOFF PASS tunja_sc_eco: 30 passed`` (not applicable: antenna, levels,
faults, record) in 1 h 49 min, and ``runs/signoff.csv`` holds its figures. The run at the
release bars, ``signoff run signoff/tunja_sc_eco.toml --release`` on commit e2345a6,
ended ``SIGNOFF PASS tunja_sc_eco: 31 passed`` (not applicable: antenna, levels, faults)
in 1 h 53 min, with nothing pending and the 27 recorded figures equal to the record, on
the same layout, GDS and views (all 43 input hashes equal). ``runs/signoff_eco.rst``
records both. Between them, ``make eco-layout-checks`` ran every own check on the same
layout and the recorded run's extraction and ended with exit status 0.

==========================================  ====================================  =======================
target                                      figure                                run
==========================================  ====================================  =======================
1.0 cells in place, pins, order, outline    0 moved, 0 resized, 76 listed         sign-off frozen
                                            removals, 0 other changes
cells added (at most 950)                   736                                   sign-off goals
nets routed again (at most 1,700)           1,449                                 sign-off goals
setup at SS, func / shift                   +22.5 ps / +8.29 ns                   sign-off slack
hold at SS, func / shift                    +10.6 ps / +12.8 ps                   sign-off slack
hold at FF, func / shift                    +3.6 ps / +4.2 ps                     sign-off slack
port skew at SS                             28.8 ps (limit 50)                    sign-off clocks
skew, insertion at SS                       28.4 to 42.9 ps; 316.5 ps             own clock check
                                            (clk_axi 347.5 ps)
clock-path transition                       66.9 ps worst pin (SS), 48.3 ps at    own clock check
                                            register pins (TT)
IR drop (estimate)                          1.37% (9.6 mV)                        sign-off ir
power at TT on the workload (estimate)      131.5 mW                              sign-off power
idle standard-cell power                    11.1% of full load                    own idle power check
SLVT share, hold-buffer area                6.8%, 4.0%                            own cell check
scan chains                                 16 of 1,695 or 1,696 flops; shift     own floorplan and scan
                                            passes; capture matches in 8          checks
                                            patterns (1 layout X settled by
                                            proof)
stuck-at coverage                           65.1% fault, 69.8% test coverage      own fault simulator
==========================================  ====================================  =======================

Known limits
~~~~~~~~~~~~

- Hold at FF is thin (+3.6 ps func, +4.2 ps shift; release 1.0 +3.7 ps), on paths that
  the change does not touch: an input port into the liveness unit's port register and a
  scan hop out of the DRAM write register.
- Figures that involve the SRAMs rest on their typical-only views and are estimates.
- The scan capture check settles an X that only the layout netlist shows by a proof on
  the cell functions (the layout's utilization SRAM outputs free); one flop in one
  pattern needed it.
- ``make signoff SIGNOFF_ARGS=--release`` (which then signed off 1.0 and 1.1 in turn; the
  two are now ``make signoff-1.0`` and ``make signoff-1.1``) in a fresh clone of commit d003e3e rebuilt 1.0
  and the ECO byte for byte and ended ``SIGNOFF PASS tunja_sc: 30 passed``; its 1.1
  sign-off errored on the items that read the patched bench, which it did not build.
  Commit d908f64 mends that; in the same build the 1.1 sign-off then ended ``SIGNOFF PASS tunja_sc_eco: 31 passed``
  at the release bars (``runs/make_signoff.rst``). One uninterrupted ``make signoff-1.1`` has not
  been run. The whole sign-offs run one at a time, not side by side (up to 30 GB of the
  machine's 47 in use during one). ``make eco-layout`` in a fresh clone of commit 263d157, given the
  1.0 build of the release run of 1.0 (itself a fresh clone of f56de91, whose final
  database the working build matches byte for byte), rebuilt the patched RTL, its
  synthesized netlist, the change, the ECO's final DEF, layout netlist and database byte
  for byte in 8 min; its GDS holds the same layout (KLayout's layout comparison) and
  differs only in the library and cell time stamps.
- The configuration of 1.1 includes the locked limits of the specification and has no
  limits file of its own, so its lock item has one entry where 1.0's has two.
- Mutant survivors 9, 10 and 98 have no effect that the ports show.

Release 1.0
-----------

Release 1.0 hands the Tunja-SC segment cleaner to chip integration as one flat ASAP7 hard
block at 1.0 GHz with 18 SRAM macros. The RTL is frozen at commit ee382a7. The only later
RTL change adds four assertions on the packers' line-queue pointers, which change no
logic (the synthesized netlist is the same file). The layout is built from commit
29796ff by ``make final gds`` and is byte-identical between builds.

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit f56de91 ended
``SIGNOFF PASS tunja_sc: 30 passed`` (not applicable: frozen, antenna, levels, faults),
with nothing on the pending list and every figure equal to the record of the signed-off
run. The record of that run is in ``runs/signoff_release.rst``.

Contents
~~~~~~~~

- RTL (``rtl/``) with the SRAM and clock-gate wrappers, and the SRAM models
  (``models/``).
- The self-checking testbench (``tb/``) with its ten runs, the unit benches, the reference
  model (``model/``) and the protocol models (``proto/``).
- Constraints for the func and shift modes, and for the project's own capture check
  (``flow/tunja_sc.sdc``).
- Floorplan, flow and settings (``flow/``), from synthesis to GDS, and the hand-off views.
- The sign-off configuration and the project's own checks (``signoff/``).
- The committed hand-off views (``views/``): the abstract and the timing models at SS, TT
  and FF.
- Documents: the specification, the interface note, the design review, the verification
  notes and the integration notes.

Views
~~~~~

``make views`` builds the views from the final layout. The integration notes, section
Hand-off views, say what each one is for.

==================================  =============================================
view                                built or committed
==================================  =============================================
``tunja_sc.lef``                    committed in ``views/``, rebuilt
``tunja_sc_slow.lib``               committed in ``views/``, rebuilt
``tunja_sc_typical.lib``            committed in ``views/``, rebuilt
``tunja_sc_fast.lib``               committed in ``views/``, rebuilt
``tunja_sc_{slow,typical,fast}``    built (SPEF)
``tunja_sc_{func,shift}_CORNER``    built (SDC, one a mode and corner)
``tunja_sc.v``                      built (scan-inserted layout netlist)
``tunja_sc.gds``                    built
``tunja_sc_scan.json``              built (16 chains, order and pins)
``macro_clock_insertion.csv``       built (each SRAM clock pin, mode and corner)
==================================  =============================================

Targets
~~~~~~~

Every figure comes from the whole sign-off of commit 29796ff (record Whole sign-off of the
final layout), or from the project's own checks on the same layout. The release run of
commit f56de91 rebuilt the same layout, byte for byte, and passed the release bars with
the same figures (record Release run). Figures that rest on the SRAMs' typical-only views
are estimates.

==============================================  =================================  ==============================
target                                          figure                             check
==============================================  =================================  ==============================
one relocated line every two cycles             1.966 cycles per line              sign-off bench
setup at SS with OCV                            +23.3 ps (func), +8.30 ns (shift)  sign-off slack
hold at SS and FF                               +12.1 ps (SS), +3.7 ps (FF)        sign-off slack
port budgets and port skew                      met, port skew 26.2 ps             sign-off slack, clocks
clock skew at most 80 ps                        27.0 to 40.0 ps                    clock check
insertion at most 350 ps (clk_axi 420 ps)       313.1 ps, clk_axi 345.4 ps (SS)    clock check
clock-tree transition at most 80 ps             66.8 ps (SS)                       clock check
register clock pins at most 60 ps at TT         47.9 ps                            clock check
SLVT at most 28% of cells                       6.8%                               cell check
hold buffers under 10% of cell area             4.1%                               cell check
idle power at most 15% of busy (TT)             10.2% (3.50 of 34.35 mW)           idle power check
IR drop within 3%                               1.37% (estimate)                   sign-off ir
DRC, LVS, routing                               0 violations, passes, 0 markers    sign-off drc, lvs, routing
die at most 81,386 um2                          81,385.8 um2                       sign-off goals
scan shift, 16 chains                           pass                               make scan-shift
scan capture                                    hold +4.0 ps (FF), 8 patterns      make capture-timing,
                                                match                              make scan-capture
stuck-at coverage (one capture, own tool)       65.0% fault, 69.8% test coverage   make fault-coverage
mutants                                         28 of 30, 19 of 20 control         sign-off mutants
coverage                                        99.7% lines, 99.2% branches        sign-off coverage
==============================================  =================================  ==============================

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Stuck-at coverage is measured by the project's own fault simulator over one capture,
  not by a production ATPG tool (verification notes, section Stuck-at coverage). Fault
  coverage is 65.0% and test coverage 69.8%. The 21% of faults on the clock tree, the
  test controls and the scan path are outside its model and have no figure, and 6.7% need
  SRAM or divider data. No compacted pattern set for a tester exists, and transition
  coverage is not measured.
- Three mutants survive with no effect at the ports that the specification defines: the
  ranker's and the write port's clock gates held on, and a read beat requested later.
  The bench may not reach inside the design, so the gate enables are not checked.
- Hold at FF is +3.7 ps after the 8 ps hold uncertainty. The worst ends are scan hops and
  the DRAM read-data and notice port registers, whose minimum input delay is 0 against
  the mean clock arrival (integration notes, section Pins and budgets).
- The block has 87,024 logic cells and 107,633 placed cells, against the plan's estimate
  of about 50,000.
- The SRAMs have typical-only timing and power views. Timing through them is derated by
  10%, and their power (96.8 mW of 131.1 mW) and the IR drop rest on estimates.
- The hand-off Liberty models leave out the false path from the reset registers to the
  AXI4-Lite handshakes and ``irq``. The chip's SDC must carry it (integration notes,
  section Reset).
- The scan shift and capture simulations use the kit's RVT cell models for the LVT and
  SLVT cells, since the kit ships RVT models only. Capture is timed at the shift period,
  not at speed.
- The sign-off's DRC draws 169 of the die's 841 windows.
