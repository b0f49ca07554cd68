Mends of the 1,100 MHz grade
============================

Seven defects of the grade's RTL and constraints were mended in one new synthesis and
layout (commits 880d57c to 24a3f46). Releases 1.0 and 1.1 share the causes and are no
longer offered. Each defect has a test in the grade's own bench files that failed on the
RTL of commit ce9fdf5 and passes on the mended RTL; the directed cases run with ``make
grade-cases``, the monitors in every run of the grade's bench.

=====  ==============================================  ==============================================  ======================================
case   cause                                           mend                                            test, and its failure before the mend
=====  ==============================================  ==============================================  ======================================
1      A full destination finished only when the       The last beat closes with the last granule of   ``full_destination`` and
       next destination's first line reached the       slot 16,383, written once as it stands, and     ``full_destination_mid_beat``: entry
       head of the line queue, so with no further      handing on that line finishes the destination   OPEN with counts 0 and
       line it stayed OPEN with counts 0.              (``sc_packer.sv``, ``sc_packer_front.sv``).     CNT_DEST_CLOSED 0 after 5,000 cycles
2      ``slot_swept`` pulsed only at the end of a      It pulses at the end of every sweep             ``close_in_sweep``: no map read within
       release's sweep, so a CLOSE taken while every   (``sc_liveness.sv``).                           60,000 cycles
       slot was in the sweep after reset started no
       pass.
3      ``slot_free`` counted every NOMINATE request    It counts only a nomination that takes a slot   ``eight_victims``: STATUS.VICTIMS at
       as taking a slot, so with two slots free the    (``sc_liveness.sv``).                           most 6
       nomination half ended.
4      The map admission expected at least two live    Expected entries are counted in eighths of an   ``map_rate`` at 44 and 60 cycles:
       entries a beat for 1 to 2,048 live lines,       entry, ceil(live lines / 256) + 1, against      0.64 and 0.49 beats a cycle
       which held about 32 reads in flight.            eight times the free entries
                                                       (``sc_extractor.sv``).
5      EPOCH went past the command queue to a          EPOCH is a queued command; the ranker holds up  ``epoch_queue``: writes to the full
       saturating 3-bit count in the ranker.           to seven and back-pressures the eighth          queue answered OKAY, epoch 10 where 14
                                                       (``sc_regfile.sv``, ``sc_ranker.sv``).          was due
6      At reset entry the handshakes and ``irq`` fell  ``axi_open``, a ``clk_axi`` register, gates     port-edge monitor, reset run of phase
       through ``!in_reset`` at a ``clk`` edge that    the outputs, ``rst_axi`` rises at the first     1: ``arready`` fell at a ``clk`` edge
       need not be a ``clk_axi`` edge, behind a false  non-``clk_axi`` edge after ``rst``, and the     that is no ``clk_axi`` edge
       path.                                           divider runs in reset (``sc_clocks.sv``). The
                                                       false path is removed from
                                                       ``flow1100/tunja_sc.sdc``.
7      Values handed from ``clk`` to ``clk_axi``       Copies loaded at the ``clk`` edge in the        response-edge monitor, every run:
       logic were loaded at the ``clk_axi`` edge       middle of the ``clk_axi`` period feed the       RVALID 0 edges after the acting edge,
       itself, so RTL simulation took them an edge     ``clk_axi`` side (``sc_regfile.sv``).           1 due
       earlier than the netlist.
=====  ==============================================  ==============================================  ======================================

Case 1 was first mended for a last line that ends on a beat boundary only; the
``full_destination_mid_beat`` run, one two-granule line among 16,384, failed on that mend
and led to the second one. Case 6 took three forms. Gating the outputs with ``axi_open`` alone, with the divider held
high in reset as before, gave the ``clk_axi`` registers no edge in a power-up reset: from an
all-ones start the sign-off's gate-level runs failed every run at cycle 4 (``AXI ready or
valid output high in reset``). Letting the divider run in reset mends that. Setting it high
in the last reset cycle from ``rst_n`` at the port missed setup by 160 ps at global route,
since the divider is clocked at the root of the tree, about 370 ps before the port registers
that the input budget counts from; it is now set at the second edge after ``rst`` falls, from
two reset registers, which keeps the restart and the first AXI4-Lite transfer at the ninth
edge. From X in four-state simulation the divider's phase is unknown until that set, so the
released bench, which checks the outputs from four cycles into the power-up reset, runs
there with registers starting at 0, and the directed cases check every control output
from the third edge after the power-up reset (``doc/verification.rst``). The first form of
case 5 held one EPOCH at a time, which let
six of twelve back-to-back writes through and held every command behind a second EPOCH
for a pass (about 8,200 cycles); the ranker's count of seven came back with
back-pressure.

Eighth mend: EPOCH behind INIT
------------------------------

A later set of cases (``make grade-more-cases``, design review R-01) found that an EPOCH
queued behind a running INIT left the queue on ``epoch_ready`` alone, while every other
command waits on ``cmd_ready``, which is low during INIT. STATUS.EPOCH then advanced, and
the EPOCH's pass started, about 2,040 cycles before the INIT ended. The EPOCH head now
leaves the queue only with ``init_busy`` low (``sc_regfile.sv``, commit 71e88ac). The run
``epoch_behind_init`` failed on the RTL of commit 4b3a263 (STATUS read with INIT_BUSY 1 and
EPOCH 1, 30 cycles after the INIT write began) and passes on the mended RTL; it joined the
sign-off's directed runs. The grade was laid out again for it (``runs/rounds_1100.rst``,
round 3).

Ninth and tenth mends: the first cycle after reset, and the divider in reset
----------------------------------------------------------------------------

Design review R-07 had left open that a DRAM read or CAS response at the pins in the first
cycle in which ``rst_n`` is high was not counted in CNT_RESP_DISCARDED. Both response
registers (``sc_dram_port.sv`` and ``sc_swap_tracker.sv``) were reset by the reset
register, which is still high at the edge that samples that cycle, so the response was
neither taken nor counted. They now load from the pins in reset too (commit a1c0f11). No
other input register at the pins resets under ``rst``: notices were already applied in that
cycle, the readies meet no request in the quiet window, and the AXI4-Lite inputs belong to
the ``clk_axi`` domain, whose port is closed until its own reset ends.

The same commit gave the divider a known value in reset (design review R-03). It ran through
the reset with no reset of its own, so a four-state simulation from X saw the AXI4-Lite
outputs, ``irq`` and ``clk_axi_phase`` unknown up to the third (fourth) ``clk`` edge after
the power-up reset. A divider that runs in reset cannot leave X, and one stopped by reset
registers alone would stop at once from a power-up state with those registers set, with no
``clk_axi`` edge to close the port. The divider therefore stops high once the port register
has closed and ``rst_released`` is high, from the fourth edge that samples ``rst_n`` low,
and an unknown condition takes the stop in RTL simulation. In a netlist simulation from X
the cell models do not resolve the condition (verification notes, Reset, EPOCH and
AXI4-Lite cases).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 964c9c7
     - mended RTL
   * - ``quiet_first_response``
     - CNT_RESP_DISCARDED 33 of 35 responses (cycle 2165)
     - 35 of 35
   * - ``power_up``, four states
     - readies, valids and ``irq`` unknown through the reset and up to the third edge after it
     - known from the first edge of the reset, ``clk_axi_phase`` from the second
   * - ``make grade-cases``, four states
     - control outputs judged from the third edge after the power-up reset only
     - judged from the first cycle in which ``rst_n`` is high, and every run passes
   * - released bench from X (``table``)
     - control output unknown at cycle 4
     - passes, and the bound check runs it from X

The grade was laid out again for both (``runs/rounds_1100.rst``, round 4).

Figures on the RTL
------------------

The map read rate at the read pins, map beats a cycle, for one victim of 16,384 one-granule
entries with the given number of live lines, from a scratch bench with a fixed read
latency. Data reads of the live lines share the port, so rates under 1 with 32 or more
live lines are data traffic.

=======  ==========  =======  =======  =======  =======  =======
latency  RTL         0 live   1        32       256      2,048
=======  ==========  =======  =======  =======  =======  =======
44       before      1.000    0.631    0.631    0.630    0.501
44       mended      1.000    1.000    0.985    0.891    0.504
60       before      0.957    0.482    0.481    0.481    0.461
60       mended      1.000    1.000    0.985    0.892    0.503
64       mended      0.943    0.941    0.928    0.841    0.474
=======  ==========  =======  =======  =======  =======  =======

Full rate holds up to 60 cycles and is lost from 61 (0.985 with no live line): the block's
own registers take four cycles of the 64 reads' loop. The specification and the interface
state 60.

The grade's workload (``test=workload,latency=1100``) gives 1.968 cycles a line in
Verilator, against 1.992 before the mends. In the four-state simulator it gives 2.118,
2.039, 1.969, 1.918 and 1.879 at SWAP_ENTRIES 20 to 24 (``make grade-swap-sweep``), so
22 stays the smallest size that holds 2.0.

Four-state simulation
---------------------

Moving CI's line-queue bound check to the grade showed that the four-state simulator ran
every grade run at a zero half period: the bench and RTL carry no time unit, the simulator
gave them 1 ns precision, and 0.4545 ns rounded to 0, so the clock spun at time 0 and the
run stopped with X on every control output. Runs at 1.0 ns had a 2 ns clock. The simulator
now gets a time unit of 1 ns with 100 fs precision for files that carry none (tools/), and
the grade's workload runs there with no unknown control output.

Synthesis
---------

The mended RTL synthesizes to 78,334 cells and 27,560 registers (40,104.8 um2), against
87,971 cells and 27,526 registers before. Most of the drop comes with the constraints: the
same RTL with the earlier SDC gave 90,651 cells. The false path that the new SDC no longer
has reached no path of the mended RTL, so the difference lies in how synthesis takes the
constraints. Synthesizing the RTL of commit c451aab with that false path added back gave
89,480 cells against 78,167 without it, with the same 27,560 registers. By cell family the
difference is clock gating:

========  ===================  ==========
family    with the false path  without it
========  ===================  ==========
ICG       714                  1,167
AO32      12,583               6,100
INV       16,644               11,208
========  ===================  ==========

Without the false path synthesis puts 453 more register groups behind inferred clock gates,
and their hold multiplexers (AO32 with an inverted select) go. Its notes also leave the
buffers of 204 high-fanout nets to layout, against 69. Why the false path changes the
gating that synthesis infers was not traced inside synthesis.
