Tunja-SC integration notes
==========================

Tunja-SC is handed to the chip team as one flat hard block in ASAP7, ``tunja_sc``, with a
die of 285.174 x 285.390 um, a 1.0 GHz clock and 18 SRAM macros inside. Ports and their
protocols are in the Tunja-SC interface note, and the floorplan in the Tunja-SC
specification, section Floorplan.

The block is signed off: the whole sign-off of commit 29796ff passed (record Whole
sign-off of the final layout), and the release run of commit f56de91 passed the release
bars on the same layout (record Release run). Every figure below names the run that gave
it, by the title of its run record.

Release 1.2 is a grade of the same block at 1.1 GHz that fits the same slot. What changes
for the chip is in section Release 1.2.

Hand-off views
--------------

``make views`` builds every view from the final routed database into ``build/flow/views/``,
and ``make signoff`` ends with the same target. ``VIEWS_FROM`` names another layout folder
and ``VIEWS`` another output folder. The abstract and the three timing models are also
committed under ``views/``, where ``make views-commit`` copies them after a rebuild, and the
sign-off holds the committed files equal to the rebuilt ones.

==================================  ==========================  =====================================
file                                corner or mode              use at the top
==================================  ==========================  =====================================
``tunja_sc.lef``                    any                         placement and routing: outline, signal
                                                                pins, VDD and VSS on M9, M1 to M8
                                                                obstructed
``tunja_sc_slow.lib``               SS, 0.63 V, 100 C, func     setup of paths through the block
``tunja_sc_typical.lib``            TT, 0.70 V, 25 C, func      power and typical timing
``tunja_sc_fast.lib``               FF, 0.77 V, 0 C, func       hold of paths through the block
``tunja_sc_slow.spef``,             each corner                 flat timing with the netlist
``tunja_sc_typical.spef``,
``tunja_sc_fast.spef``
``tunja_sc_MODE_CORNER.sdc``        func and shift, at each     flat timing with the netlist, port
                                    corner                      budgets included
``tunja_sc.v``                      any                         scan-inserted netlist of the layout
``tunja_sc.gds``                    any                         layout, SRAMs as outlines only
``tunja_sc_scan.json``              shift and capture           pattern generation and tester set-up
``macro_clock_insertion.csv``       func and shift, SS, TT, FF  clock insertion at each SRAM clock pin
==================================  ==========================  =====================================

The committed files begin with a line that names ``make views`` as their generator, in place
of the router's own stamp. Their generation is deterministic: two builds from the same
database gave byte-identical abstracts and models.

Timing models. Each corner's model and SPEF come from a router session of its own, in which
only that corner's libraries are loaded. With two corners loaded, the fast model took the
slow corner's clock-to-output and would hide hold misses at the top. The model is written
from a copy of the SDC without ``set_driving_cell``, because the model would otherwise count
the clock port's driver into every arc. Its clock tree arcs on ``clk`` give the insertion
delay, early and late, so the top sees the block's clock latency. The platform has one set
of RC rules, so the three SPEF files hold the same wires.

Abstract. The router writes the abstract with every occupied layer obstructed over the whole
block. That obstruction also covers the VDD and VSS straps on M9, where the top's grid must
land, so ``flow/views_finish.py`` takes the M9 obstruction off. M1 to M7 carry the block's
signals and M8 its power mesh, and all of them stay obstructed. The implant layers keep the
router's obstruction.

Constraints. Each mode's SDC is written at each corner from one more session with that
corner alone, as the sign-off times it. The session reads the block's SDC with its port
budget procedures, then writes the constraints back once they are applied. Every budget then
stands as a number against its clock and a reference register (``-reference_pin``), the one
whose clock arrival is nearest the mean at that corner, and the file sources nothing. We
write a file for each corner because another corner can take another register, and a
budget counts from that register's early or late arrival, not from the mean. An SDC written
with all three corners loaded, whose register was chosen across them, moved port slacks at
the slow corner by up to 6.6 ps against the block's SDC. ``make views`` times every port twice in each mode and corner, once on the block's
SDC and once on the written file alone, and the check requires the same setup and hold slack
at every port, and the same worst and total slack, within 0.01 ps.

Scan description. ``flow/scan_chains.py`` traces the 16 chains in the layout netlist from
each ``scan_in`` through the scan flops' SI pins to its ``scan_out``, through buffers and
inverters. For each chain it lists the ports, the length, whether the chain inverts, and the
flops in shift order from ``scan_in`` to ``scan_out``. The values of ``scan_en`` come from its
polarity at the scan flops' SE pins, and those of ``scan_mode`` from the interface.

==========  =============  ===========
mode        ``scan_mode``  ``scan_en``
==========  =============  ===========
shift       1              1
capture     1              0
functional  0              0
==========  =============  ===========

SRAM insertion. The clock tree check of ``make signoff`` measures every clock pin in each mode
at SS, TT and FF on the sign-off parasitics, and ``make views`` takes the SRAM rows from those
tables. For each SRAM clock pin, mode and corner the table gives the pin's insertion delay,
the mean insertion of the flops on the same clock, and how much earlier the SRAM is clocked
than that mean. Without those tables ``make views`` stops. Before it times anything, the
clock tree check (and the capture timing check) holds the parasitics to the layout: the
sign-off report beside them must list the same DEF, by content hash, and each corner's SPEF
must hold exactly the DEF's nets that join two pins or more (``signoff/parasitics_match.py``);
otherwise it stops with a FAIL, since an extraction of another layout reads without error
and gives wrong figures. ``make worst-paths`` holds its parasitics to its layout in the same
way.

Views check. ``make views`` then checks the views, and fails on any of these:

- a view missing or empty;
- abstract or model ports that differ from the netlist's, in name or direction;
- a signal pin off its edge or layer (the specification, section Floorplan), a layer from M1
  to M8 not obstructed over the whole block, or a supply pin off M9 or under an obstruction;
- a model with another cell, an output without an arc, nominal conditions other than its
  corner's, or no clock tree arcs on ``clk``;
- a clock-to-output that does not shorten from SS to TT and from TT to FF;
- an SDC that sources or calls an outside procedure, or a port budget without a clock and a number;
- a port slack that differs between the block's SDC and the written one;
- a scan description without 16 chains on their own ports, with a length other than its
  count of flops, with a flop twice or a scan flop left out, or with other mode values;
- an SRAM table without every SRAM clock pin in both modes at the three corners.

CI runs the check on planted faults in ``tests/cases/views/``: a pin missing from the abstract
and from the fast model, fast and typical models with the slow clock-to-output, an empty file,
an SDC that sources the port budget procedures, a port budget timed 3.1 ps apart, a broken scan description,
an SRAM table without TT, and an abstract with its supply pins obstructed, M6 open and a
pin on the wrong edge.

Clocks
------

``clk`` is the only clock input. It enters on the north edge on M7 (x 120.8 um), at the
mouth of the western strip channel, and the root of the tree stands at the die centre in
that channel. It runs at 1.0 GHz in mode ``func`` and at 100 MHz for scan shift.

``clk_axi`` (500 MHz) is made at the root and is not a port. A divide-by-2 flop
(``u_clocks.divider$_DFF_P_``) drives a clock buffer, and ``clk_axi`` is defined on that
buffer's output (``u_clocks.u_divider_buf.u_cell/Y``), because the tree builder stops at a
generated clock on a register output. The clock mux behind it (``u_clocks.u_axi_mux``)
gives the ``clk_axi`` branch ``clk`` while ``scan_mode`` is high, so in test the whole block
runs on ``clk``. In mode ``func`` the chip must hold ``scan_mode`` and ``scan_en`` low.

The block drives ``clk_axi_phase`` high, from a ``clk`` register, in the ``clk`` cycle that
starts a ``clk_axi`` period, so the chip finds the ``clk_axi`` edges from it. Every arc of
the timing models is related to ``clk`` at the port, the AXI4-Lite ports and ``irq``
included. The chip must therefore give paths to and from ``s_axil_*`` and ``irq`` the 2 ns of
``clk_axi``, for example as two-cycle paths on ``clk`` launched at a ``clk_axi`` edge. Timed
as single-cycle ``clk`` paths, the 1.0 ns budget alone would fill the cycle.

Every pin of the clock tree, buffers, clock gates and the clock mux included, has a
transition of at most 80 ps at every corner, and the register and SRAM clock pins at most
60 ps at typical (the specification, section Clocking). The block's SDC carries the 80 ps as
``set_max_transition -clock_path``, so the hand-off SDC files carry it too. The tree was
built and measured with ``BUFx4_ASAP7_75t_R`` driving ``clk``, and the chip's edge at the
pin must be no slower.

The figures below, for the chip's tree balancing, come from the clock check of the
signed-off layout (commit 29796ff), which the router's timer measured on the sign-off's
parasitics with the block's SDC, on-chip variation included. Insertion is the latest register's clock
arrival after the ``clk`` port, the mean of its early and late arrival. Skew spans the
flops and SRAM clock pins of one clock.

=========================================  =======  =======  =======  ============
figure (signed-off layout)                 SS       TT       FF       limit
=========================================  =======  =======  =======  ============
``clk`` insertion (ps)                     313.1    241.3    203.2    350
``clk`` skew, mode ``func`` (ps)           39.4     31.4     27.0     80
``clk`` skew, mode ``shift`` (ps)          40.0     34.1     31.6     80
``clk_axi`` insertion (ps)                 345.4    248.8    196.9    420
worst clock-tree pin transition (ps)       66.8     61.1     59.0     80
worst register clock pin transition (ps)            47.9              60 at TT
=========================================  =======  =======  =======  ============

The Liberty models give the insertion as clock tree arcs on ``clk``, late and early. The
late arc follows the latest register of either clock. The early arc is the divider flop's,
which is clocked next to the root and says nothing of the other registers, so the chip
balances on the figures above. The port budgets count from the mean clock arrival at the
registers instead, which each corner's views session prints (``mean arrival clk`` and
``mean arrival clk_axi`` in ``build/flow/views/work/views_CORNER.log``). The insertion of
each SRAM clock pin, by mode and corner, is in ``macro_clock_insertion.csv``.

Pins and budgets
----------------

Signal pins stand on the die edge, grouped by interface. Each group's stretch of its edge
is in the specification, section Floorplan. A budget is the outside's share of the cycle,
the maximum input or output delay in the block's SDC. It counts from the clock edge as it
arrives, on average, at the block's registers, so it holds behind any clock tree, and the
minimum is 0 from the same edge. For an input, the chip's launch and wire must bring the signal within the
budget after that edge and must not change it before the edge. For an output, the block
delivers the signal by the period less the budget, the chip's wire and capture setup must
fit in the budget, and the chip's capture must meet hold with the output changing as early
as the edge.

The SDC drives each input, ``clk`` included, with ``BUFx4_ASAP7_75t_R`` and loads each
output with 4 fF, and the sign-off configuration asks for the same, so the chip's drivers
must be at least that strong and its loads at most 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 5 14 8 10 17 30

   * - ports
     - dir
     - edge, layer
     - clock
     - max / min (ps)
     - driver or load
     - the chip must give
   * - ``dram_*``
     - in
     - south, M5
     - ``clk``
     - 400 / 0
     - ``BUFx4_ASAP7_75t_R``
     - arrival within 400 ps, and at least the delay of the assumed driver for hold (below)
   * - ``dram_*``
     - out
     - south, M5
     - ``clk``
     - 400 / 0
     - 4 fF
     - wire and capture within 400 ps
   * - ``cas_*``
     - in
     - west, M4 and M6
     - ``clk``
     - 550 / 0
     - ``BUFx4_ASAP7_75t_R``
     - the trip from the translation block, across the die, within 550 ps
   * - ``cas_*``
     - out
     - west, M4 and M6
     - ``clk``
     - 550 / 0
     - 4 fF
     - the trip to the translation block within 550 ps
   * - ``ntc_*``
     - in
     - west, M4 and M6
     - ``clk``
     - 500 / 0
     - ``BUFx4_ASAP7_75t_R``
     - arrival within 500 ps
   * - ``s_axil_*``
     - in
     - north, M5
     - ``clk_axi``
     - 1,000 / 0
     - ``BUFx4_ASAP7_75t_R``
     - arrival within 1.0 ns of the 2 ns ``clk_axi`` period, timed from a ``clk_axi`` edge
   * - ``s_axil_*``, ``irq``
     - out
     - north, M5
     - ``clk_axi``
     - 1,000 / 0
     - 4 fF
     - wire and capture within 1.0 ns, timed to a ``clk_axi`` edge, with the reset false
       path (Reset)
   * - ``rst_n``
     - in
     - north, M5
     - ``clk``
     - 500 / 0
     - ``BUFx4_ASAP7_75t_R``
     - synchronous to ``clk``, low for at least 8 cycles
   * - ``clk_axi_phase``
     - out
     - north, M5
     - ``clk``
     - 500 / 0
     - 4 fF
     - wire and capture within 500 ps
   * - ``clk``
     - in
     - north, M7
     - 
     - none
     - ``BUFx4_ASAP7_75t_R``
     - the clock, balanced to the insertion under Clocks, with an edge no slower than the
       assumed driver's
   * - ``scan_en``, ``scan_in``
     - in
     - east, M4 and M6
     - ``clk``
     - 200 / 0
     - ``BUFx4_ASAP7_75t_R``
     - launch from the tester's pad registers beside the east edge
   * - ``scan_out``
     - out
     - east, M4 and M6
     - ``clk``
     - 200 / 0
     - 4 fF
     - capture in the tester's pad registers beside the east edge
   * - ``scan_mode``
     - in
     - east, M4 and M6
     - 
     - constant
     - ``BUFx4_ASAP7_75t_R``
     - 0 in functional mode, 1 in test, static

``scan_en`` has its budget in mode ``func``, where the chip holds it low. In scan shift the
SDC keeps the other budgets against the 10 ns clock, the AXI4-Lite ones on ``clk``, and holds
``scan_en`` high. The block's sign-off takes 30 ps setup and 8 ps hold uncertainty and 5%
on-chip variation.

Hold at the ``dram_*`` inputs needs care. Without an outside driver the hold requirement at
these inputs is close to the mean clock arrival, so the minimum input delay of 0 leaves hold
to the driver that the SDC models. The chip's launch and wiring must supply at least the
delay of a ``BUFx4_ASAP7_75t_R`` driving the pin.

The timing models count from ``clk`` at the port, so their figures include the mean clock
arrival. ``make views`` prints the models' figures at the three corners at the first entry
of each table (no input slew, the least load). The mean arrivals and these figures change
with each layout, and the chip team takes those of the signed-off layout.

Reset
-----

``rst_n`` is a synchronous, active-low reset on ``clk`` for both clocks. It must be held
low for at least 8 ``clk`` cycles (the specification, section Reset), which covers the
port register, the reset register and the clock gates' enable latches. The port register
resets all ``clk`` registers on the next edge. Once the AXI4-Lite port has closed, the
divider stops high from the fourth ``clk`` edge that samples ``rst_n`` low, so ``clk_axi``
stays high and ``clk_axi_phase`` low until the reset ends. The divider is set high again
at the second ``clk`` edge after the port register falls, so ``clk_axi`` rises first two
cycles after that register falls and again four cycles after it. The ``clk_axi`` reset is
held until two ``clk_axi`` edges after the port register falls. The utilization table keeps its contents through a reset,
and software resynchronizes it as the specification describes.

From the second ``clk`` edge that samples ``rst_n`` low (the third in a reset from
power-up) until the ``clk_axi`` domain leaves reset, the AXI4-Lite ready and valid outputs
and ``irq`` are low and no new DRAM or CAS request is issued. The AXI4-Lite outputs and
``irq`` come from ``clk_axi`` registers alone and change only at ``clk_axi`` edges, so
they fall at the first ``clk_axi`` edge that samples ``rst_n`` low, the first or the
second of those edges by the divider phase, or the third in a reset from power-up. A
request already at the pins in those first two edges may still be taken. A DRAM or CAS
response to it is discarded, and an AXI4-Lite transfer taken then gets no response, so the
chip resets its AXI4-Lite bridge with the block, or has no transfer to the block pending
when it drives ``rst_n`` low. A DRAM or CAS request not taken by the second edge is
withdrawn, and the controller and the translation block drop it or are reset with the
block. After ``rst_n`` rises (the interface note, section Meeting points):

- a notice at the pins in the first cycle in which ``rst_n`` is high is applied;
- for 2,048 cycles the block sends no DRAM or CAS request, and it discards and counts
  each read and CAS response;
- the first AXI4-Lite transfer is accepted at the ninth ``clk`` edge at the latest. The
  testbench's reset runs, in both divider phases, saw it at the ninth edge (the
  verification notes, section Results).

In RTL simulation from X every control output is known from the first edge of the
power-up reset on, ``clk_axi_phase`` from the second. A four-state simulation of the
netlist from X does not get there: the cell models cannot resolve the divider's stop while
the port register is unknown, so the divider is unknown until its set after the reset, and
the ``clk_axi`` reset stretch, which counts the divider's strobe, stays unknown from there
on, with the AXI4-Lite outputs and ``irq``. A chip simulation of the netlist therefore
starts the block's registers at drawn or known values, as the sign-off's netlist runs do.

The AXI4-Lite ports and ``irq`` are timed as ``clk_axi`` paths against their 1.0 ns budget
with no exception, so neither the hand-off SDC and Liberty files nor the chip's SDC carry
one for them.

Firmware
--------

From release 1.1 firmware can mend the utilization entry of a dropped notice. A notice is
dropped when the translation block sends one in the cycle right after another, or during
INIT when it finds its bank's holding buffer full with two other rows ahead of INIT,
whether INIT has written its own row or not. Either way the segment's entry stays one line
and the line's granules too high, and the ranker misjudges the segment until the entry is
mended. The registers and the capture rule are in the interface note, section Dropped
notices.

When IRQ_STATUS.NOTICE_ERROR is set, firmware mends the captured notice:

1. Read NOTICE_ERROR_INFO. If VALID (bit 31) is 0, there is nothing to mend.
2. Read NOTICE_ERROR_LOCATION. The segment is location[31:19], and the size in granules
   is location[2:1] + 1.
3. Write CMD_ARG_LO with ARG[16:0] = -size mod 2^17 and ARG[31:17] = 0x7FFF, which is
   -1 mod 2^15. Together the two fields are 2^32 - size.
4. Write CMD with OP 7 (ADD) and the segment in bits 28:16. A write refused with SLVERR
   found the command queue full and is repeated once STATUS.CMD_FULL is clear.
5. Clear IRQ_STATUS.NOTICE_ERROR by writing 0x4 to IRQ_STATUS.

INFO is read first and LOCATION only while VALID is set. The capture changes only at an
edge at which the flag is clear or is being cleared, and only firmware clears it, so the
two reads see the same notice. ADD is a read-modify-write in the bank, so notices to the
same segment that arrive meanwhile are kept. An ADD for a drop during INIT waits behind
INIT in the command queue and lands after INIT has written the row, as the lost update
would have.

For example, a notice for a 2-granule line at location 0x01280802 is dropped. The segment
is 0x01280802 >> 19 = 37, and location[2:1] = 1 gives a size of 2 granules:

====  ==================  ==========  ================================================
step  register            value       fields
====  ==================  ==========  ================================================
3     CMD_ARG_LO (0x034)  0xFFFFFFFE  ARG[31:17] = 0x7FFF (-1 line),
                                      ARG[16:0] = 0x1FFFE (-2 granules)
4     CMD (0x030)         0x00250007  SEGMENT = 37 (0x025), OP = 7
5     IRQ_STATUS (0x00C)  0x00000004  NOTICE_ERROR
====  ==================  ==========  ================================================

Only one notice is captured until the flag is cleared. A drop whose event reaches the flag
while it is set, and not at the edge of the clear, is counted in CNT_NOTICES_DROPPED but
not recorded. Firmware that must mend every drop compares CNT_NOTICES_DROPPED with the
number of drops that it has mended. A difference means an entry that these registers
cannot name. ADD mends the counts only. A notice dropped as too close also loses its
bitmap clear and its swap kill, as in release 1.0.

Power
-----

The block has one supply, VDD, and its ground, VSS. Both are pins on the M9 straps, 13
shapes for each net, which run north to south over the whole core. The straps are 1.6 um
wide with 2.0 um between VDD and VSS, a pair at a pitch of 21.6 um. They stand on an M8
mesh of the same pitch, sparse M7 straps at 21.6 um, M5 and M6 straps at 5.4 um and rails
on M1 and M2 (the specification, section Floorplan). The chip's grid must join all the M9
straps, which the abstract leaves open.

=========================================  ===================================  ==================
figure (TT)                                value                                run
=========================================  ===================================  ==================
static IR drop, busy window                9.6 mV, 1.37% (limit 3% per rail)    Whole sign-off
standard-cell power, busy window           34.35 mW                             Whole sign-off
standard-cell power, idle window           3.50 mW, 10.2% of busy (limit 15%)   Whole sign-off
total power, busy window                   131.1 mW, of which SRAMs 96.8 mW     Whole sign-off
                                           (estimate)
=========================================  ===================================  ==================

The windows are those of the testbench's workload run. Idle means no victim selected while
notices arrive at the workload rate, which is where most slices spend most of their time.
The IR drop is static, at the busy window's power, with ideal supplies at the M9 pins. The
chip's drop up to those pins adds to it, so the chip's share of each rail must leave room
for the block's 1.37%.

The SRAM power is an estimate. The sign-off adds the specification's estimate for each macro
(4 mW for each 2048x39, 2 mW for each 256x64 and 3 mW for each 64x256, 48 mW for the 18) to
what their typical-only Liberty views give, and the idle figure leaves the SRAMs out.

SRAM models
-----------

The 18 SRAM macros (four ``fakeram7_2048x39``, ten ``fakeram_256x64`` and four
``fakeram7_64x256``) have a typical Liberty view only. The block's SDC derates their cell
delays by 10% (0.90 early, 1.10 late) at all corners, where other cells take the 5%
on-chip variation, and the sign-off uses the same view. Figures that rest on these views are estimates:

- setup and hold of paths that start or end at an SRAM, and the slack figures that
  include them;
- the clock insertion of the SRAM clock pins in ``macro_clock_insertion.csv``, and the skew
  figures under Clocks, which span the SRAM pins;
- the SRAM power and the IR drop under Power.

The kit has no layout for the SRAMs, so the GDS holds their outlines only, and the chip's
GDS merge must supply the macros.

Scan
----

The block has full mux-D scan in 16 chains of 1,684 or 1,685 flops, 26,950 scan flops in
all (run record Whole sign-off of the final layout), stitched by location in the layout.
``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en`` and ``scan_mode`` stand on the east
edge on M4 and M6. Shift runs at 100 MHz on ``clk``. ``scan_mode`` and ``scan_en`` take
the values of the mode table under Hand-off views. In shift both are high, so the
``clk_axi`` branch takes ``clk`` and all clock gates are open through their test enable.
The scan shift simulation of the final layout's netlist passed through all 16 chains
(Whole sign-off of the final layout).

``tunja_sc_scan.json`` gives each chain's ports, its length, whether it inverts from
``scan_in`` to ``scan_out``, and its flops in shift order, for the chip's pattern generation
and tester set-up.

Every flop is in a chain except the ``clk_axi`` divider (``u_clocks.divider$_DFF_P_``). It is
clocked at the root of the tree, about 230 ps ahead of the other registers, and a scan flop
there would put the ``scan_en`` port path on a register that far from the mean clock
arrival, against the port skew limit. Because ``scan_mode`` gives the ``clk_axi`` branch
``clk`` in test, no pattern depends on the divider (the specification, section Scan).

Capture timing and capture simulation are covered by the project's own checks, described in
the verification notes, section Scan capture.

Stuck-at coverage was measured with the project's own fault simulator over one capture
(``make fault-coverage``, verification notes, section Stuck-at coverage). On the final
layout's netlist it detects 65.0% of all 945,742 pin faults, with a test coverage of
69.8% and 90.7% of the faults inside its capture model. Its 17,772 patterns are not
compacted and are not a tester pattern set. The chip team's ATPG should regenerate
patterns from ``tunja_sc.v`` and ``tunja_sc_scan.json``. The SRAMs need their own memory
test, since patterns through them are not generated.

Not checked
-----------

- Test patterns. No production ATPG was run, and no compacted pattern set exists. The
  own stuck-at figure leaves out the clock tree, the test controls and the scan path
  (21% of the faults), and transition coverage is not measured.
- LVT and SLVT cells in simulation. The kit ships simulation models of its RVT cells only,
  so the scan shift and capture simulations run the LVT and SLVT cells as renamed copies
  of the RVT models, with no cell timing. Their function is assumed equal to the RVT
  cells'.
- SRAM timing and power rest on typical-only views (SRAM models).
- Flat timing in the chip. The block has not been timed inside a chip, and the Liberty
  models have not been compared with flat timing of the netlist and SPEF at a top. The
  views check times the written SDC files against the block's SDC, but holds the models
  only to their ports, arcs and corner order. Hold at FF inside the block is thin (+3.6 ps
  in func and +4.2 ps in shift on the 1.1 layout, after the 8 ps uncertainty), and a
  block's internal hold can read a few picoseconds worse in flat timing at a top, with
  the top's clock and loads, than alone: time the block's netlist and SPEF flat at the top
  before tape-out rather than relying on the models for those paths.
- RC corners. The three SPEF files hold the same wires (Hand-off views).
- DRC and antennas. The sign-off's DRC deck ran on 169 of the die's 841 windows, and 101,319
  markers in 15 rule classes that stock blocks break too were not judged (102,284 on the
  signed-off layout).
  ASAP7 has no antenna rules.
- LVS. ASAP7 has no LVS deck. The sign-off traced the metal and vias of the GDS to the
  cells' pins and extracted no device, and took the SRAMs as black boxes from their LEF pins.
- Power and IR drop. The activity comes from a simulation without cell delays, so glitch
  power is left out. Only static drop was analysed, with no dynamic drop and no current
  density (electromigration).
- Scan in the equivalence and crossing checks. Both held ``scan_en`` at 0. The scan outputs
  were not compared, and neither the paths along the chains nor mode ``shift`` were searched
  for crossings (Second sign-off).
- Resets in each cycle of a transfer between ``clk`` and ``clk_axi`` were not simulated.
  Runs from random start states stand in (the verification notes, section Not covered).

Release 1.2: the 1,100 MHz grade
--------------------------------

Release 1.2 is the block at 1.1 GHz for the expander's DDR5-8800 part. It is a new
synthesis and layout with release 1.1's function (the specification, section Release 1.2),
and it fits the same slot. The die (285.174 x 285.390 um), the core, the ports, the pin
places, the pin order and the abstract are release 1.0's, so the chip can take either
grade without a change to its floorplan or routing. Macro places and the inside of the
floorplan may differ, which the abstract hides, since it obstructs M1 to M8 over the whole
block. The sections above hold for the grade except where this section says otherwise.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

===========  =====  ===========  ================================================
clock        mode   1.0 and 1.1  1.2
===========  =====  ===========  ================================================
``clk``      func   1.0 GHz      1.1 GHz (0.909 ns)
``clk_axi``  func   500 MHz      550 MHz (1.818 ns), from the same divide-by-two
``clk``      shift  100 MHz      100 MHz (10 ns)
===========  =====  ===========  ================================================

The chip must give paths to and from ``s_axil_*`` and ``irq`` the 1.818 ns of ``clk_axi``,
launched or captured at a ``clk_axi`` edge, which ``clk_axi_phase`` marks as before. Their
1.0 ns budget is longer than the 0.909 ns ``clk`` cycle, so they cannot be timed as
single-cycle ``clk`` paths at all. The limits on skew (80 ps), insertion (350 ps, 420 ps on
``clk_axi``) and clock-path transition (80 ps) are the same. The insertion and skew figures
under Clocks belong to release 1.0's layout, and the grade's layout has its own, which its
clock check and its ``macro_clock_insertion.csv`` give.

Budgets and bounds of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are the same in ns as in the table under Pins and budgets: DRAM 400 ps,
notices 500 ps, CAS 550 ps, AXI4-Lite and ``irq`` 1.0 ns, ``rst_n`` and ``clk_axi_phase``
500 ps, and the scan ports 200 ps. The chip's logic and wires do not speed up with the
block, so the block's inside share shrinks instead (329 ps at a CAS port).

The interface states some bounds in ``clk`` cycles, and these are shorter in time at
0.909 ns. The chip keeps its own latencies in ns, so it must meet these:

=====================================================  ==========  ========  ========
rule for the chip                                      cycles      1.0 GHz   1.1 GHz
=====================================================  ==========  ========  ========
every DRAM read answered                               2,048       2.05 us   1.86 us
every CAS answered                                     2,048       2.05 us   1.86 us
answers to requests from before a reset, within the    2,048       2.05 us   1.86 us
quiet window after ``rst_n`` rises
``rst_n`` low                                          at least 8  8.0 ns    7.27 ns
notices apart                                          at least 2  2.0 ns    1.82 ns
=====================================================  ==========  ========  ========

A translation block that answers a CAS in 1.95 us meets the bound at 1.0 GHz but not in
the grade. An answer to a request from before a reset can then come after the quiet window,
when its tag may be in use again, and it is taken as the answer of a new swap. The
interface note, section Release 1.2, gives every bound at both clocks.

Firmware of the grade
~~~~~~~~~~~~~~~~~~~~~

DRAIN_INTERVAL resets to 64 cycles, which covered 64 ns of notice latency at 1.0 GHz but
covers 58.2 ns at 0.909 ns. Firmware of the grade writes 71 (64.5 ns) to DRAIN_INTERVAL
after every reset, before it sets CTRL.ENABLE. The rest of the firmware, the mending of a
dropped notice included (section Firmware), is unchanged.

Views of the grade
~~~~~~~~~~~~~~~~~~

The grade hands off the same views as release 1.0, built from its own layout into
``build/g1100/flow/views/``: the abstract and timing models by ``make grade-view-models``,
and every view with its checks by ``make grade-layout-checks`` (and so by ``make signoff``),
which runs the views rules on the grade's layout and constraints. ``views12/`` holds the
committed abstract and timing models, which the grade's sign-off holds equal to rebuilt
ones; ``make grade-views-commit`` copies them after a rebuild. The own checks passed every
views check on the grade's layout, and the three SPEF files hold the same wires, since the
platform has one set of RC rules.

==================================  ==========================  ================================
file                                corner or mode              kept as
==================================  ==========================  ================================
``tunja_sc.lef``                    any                         committed in ``views12/``, equal
                                                                to ``views/tunja_sc.lef`` of
                                                                release 1.0
``tunja_sc_slow.lib``               SS, 0.63 V, 100 C, func     committed in ``views12/``
``tunja_sc_typical.lib``            TT, 0.70 V, 25 C, func      committed in ``views12/``
``tunja_sc_fast.lib``               FF, 0.77 V, 0 C, func       committed in ``views12/``
``tunja_sc_{slow,typical,fast}``    each corner                 built (SPEF)
``tunja_sc_MODE_CORNER.sdc``        func and shift, at each     built
                                    corner
``tunja_sc.v``                      any                         built (scan-inserted netlist)
``tunja_sc.gds``                    any                         built, SRAMs as outlines only
``tunja_sc_scan.json``              shift and capture           built (16 chains on the same
                                                                ports)
``macro_clock_insertion.csv``       func and shift, SS, TT, FF  built
==================================  ==========================  ================================

For the IR drop the grade's sign-off adds SRAM power estimates scaled with the clock
(4.4 mW per 2048x39, 2.2 mW per 256x64 and 3.3 mW per 64x256).
