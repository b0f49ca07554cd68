Tunja-SC integration notes
==========================

Tunja-SC is handed to the chip team as one flat hard block in ASAP7, ``tunja_sc``, on a
1.0 GHz clock with 18 SRAM macros inside. Ports and their protocols are in the Tunja-SC
interface note, and the floorplan in the Tunja-SC specification, section Floorplan.

Hand-off views
--------------

``make views`` builds every view from the final routed database into ``build/flow/views/``.
``make signoff`` ends with the same target.

==============================  ===========================================================
file                            contents
==============================  ===========================================================
``tunja_sc.lef``                abstract: outline, signal pins, VDD and VSS on the M9
                                straps, every layer obstructed over the block
``tunja_sc_slow.lib``           timing model at SS, 0.63 V, 100 C, mode ``func``
``tunja_sc_fast.lib``           timing model at FF, 0.77 V, 0 C, mode ``func``
``tunja_sc_slow.spef``,         parasitics extracted in the session of each corner
``tunja_sc_fast.spef``
``tunja_sc_func.sdc``,          constraints of each mode, with the port budgets
``tunja_sc_shift.sdc``
``tunja_sc.v``                  scan-inserted netlist of the final layout
``tunja_sc.gds``                layout, with the SRAMs as outlines only
``macro_clock_insertion.csv``   clock insertion at each SRAM clock pin, by mode and corner
==============================  ===========================================================

We write each corner's Liberty model and SPEF from a router session of its own, in which
only that corner's libraries are loaded. With both corners loaded, the fast model took the
slow corner's clock-to-output and would hide hold misses at the top. The model is written
from a copy of the SDC without ``set_driving_cell``, because the model would otherwise count
the clock port's driver into every arc. The slow session also writes the abstract. The
platform has one set of RC rules, so both SPEF files hold the same wires.

Each mode's SDC comes from one more session, which reads the block's SDC as the sign-off
reads it (drivers included, on the slow parasitics) and writes it back. Every port budget
then names the register clock pin that it is counted from, and the file needs no helper
script. The netlist and the GDS are copies of the final stage's. The kit has no layout for
the SRAMs, so the GDS carries only their outlines.

The SRAM insertion table is written by the clock tree check of ``make signoff`` from the
sign-off parasitics, not by ``make views``, which says whether the table is there yet. For
each SRAM clock pin, mode and corner it gives the pin's insertion delay, the mean insertion
of the flops on the same clock, and how much earlier the SRAM is clocked than that mean.

``make views`` then checks the views. Every file must be present and not empty. The
abstract and both models must carry exactly the netlist's ports with the same directions,
the abstract must have VDD and VSS, each model must hold the one cell ``tunja_sc`` with an
arc to every output, and every clock-to-output of the fast model must be shorter than its
slow one. CI runs the check on planted faults: a pin missing from the abstract and from
the fast model, a fast model timed with the slow clock-to-output, and an empty file.

Clocks
------

``clk`` is the only clock input. It runs at 1.0 GHz in mode ``func`` and at 100 MHz for scan
shift. ``clk_axi`` (500 MHz) is made inside by a divide-by-2 at the clock root and is not a
port. The block drives ``clk_axi_phase`` high in the ``clk`` cycle that starts a
``clk_axi`` period, so the top finds the ``clk_axi`` edges from it. In mode ``func``
``scan_mode`` and ``scan_en`` are held low. In scan shift both are high, and ``scan_mode``
gives the ``clk_axi`` branch ``clk``.

Every arc of the timing models is related to ``clk`` at the port, the AXI4-Lite ports and
``irq`` included. The top must therefore give paths to and from ``s_axil_*`` and ``irq`` the
2 ns of ``clk_axi``, for example as two-cycle paths on ``clk`` launched at a ``clk_axi``
edge. Timed as single-cycle ``clk`` paths, the 1.0 ns budget alone would fill the cycle.

The block's sign-off takes 30 ps setup and 8 ps hold uncertainty, 5% on-chip variation and
10% on the SRAM cells.

Port timing
-----------

Each budget is the outside's share of the cycle, the maximum input or output delay in the
block's SDC. It is counted from the mean clock arrival at the block's registers, so it
holds behind any clock tree. The minimum input and output delay is 0 from the same point.
The SDC drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output with 4 fF.
The timing models count from ``clk`` at the port instead, so their figures include the
mean clock arrival, which the log of each corner's views session gives.

================  ====  ========  ===========  ======================================
ports             dir   clock     budget (ps)  figures of the timing models
================  ====  ========  ===========  ======================================
dram_*            out   clk       400          clock to output, late and early
dram_*            in    clk       400          setup and hold
cas_*             out   clk       550          clock to output, late and early
cas_*             in    clk       550          setup and hold
ntc_*             in    clk       500          setup and hold
s_axil_*          out   clk_axi   1,000        clock to output, late and early
s_axil_*          in    clk_axi   1,000        setup and hold
irq               out   clk_axi   1,000        clock to output, late and early
rst_n             in    clk       500          setup and hold
clk_axi_phase     out   clk       500          clock to output, late and early
scan_en, scan_in  in    clk       200          setup and hold
scan_out          out   clk       200          clock to output, late and early
clk               in                           clock tree, late and early
================  ====  ========  ===========  ======================================

In scan shift the SDC keeps these budgets against the 10 ns clock, the AXI4-Lite ones on
``clk``, and holds ``scan_en`` high. ``scan_mode`` is constant in both modes and has no
budget. ``make views`` prints the figures of both corners at the first entry of each table
(no input slew, the least load), and the session logs ``build/flow/views_slow.log`` and
``views_fast.log`` give the mean clock arrivals of ``clk`` and ``clk_axi``. The figures
change with every layout, so we record them with each sign-off run in the run records, and
the chip team takes those of the signed-off layout.

Supplies, pins and layers
-------------------------

The block has one supply, VDD, and its ground, VSS. Both are pins on the M9 straps, 1.6 um
wide with a VDD and VSS pair every 21.6 um, which run north to south over the whole core
and sit on an M8 mesh of the same pitch. The block's static IR drop is judged at 3% per
rail, and the top's own drop adds to it.

Signal pins stand on the die edge, grouped by interface: DRAM on the south edge (M5), the
translation side on the west edge (M4 and M6), AXI4-Lite, ``irq``, ``clk_axi_phase`` and
``rst_n`` on the north edge east of the utilization strips (M5), ``clk`` on the north edge
at the western strip channel (M7), and scan on the east edge (M4 and M6). Each group's
stretch of its edge is in the specification, section Floorplan.

Signals inside the block use M1 to M7, and M8 and M9 carry only power. The abstract
obstructs every layer from M1 to M9 over the whole block, so the top routes nothing across
it.

Caveats
-------

- Hold at the ``dram_*`` inputs. Without an outside driver the hold requirement at these
  inputs is close to the mean clock arrival, so the minimum input delay of 0 leaves hold to
  the driver that the SDC models. The top's launch and wiring must supply at least the
  delay of a ``BUFx4_ASAP7_75t_R`` driving the pin.
- The reset exception. The block's SDC takes a false path from the two reset registers to
  the AXI4-Lite handshake outputs and ``irq``, with its reason. The router's timing model
  takes no exception that ends at a pin, so it leaves this one out, and the clock-to-output
  arcs of ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
  ``s_axil_rvalid`` and ``irq`` are pessimistic.
- SRAM figures are estimates. The SRAM macros have typical timing views only, with 10%
  derates at both corners, so every figure that involves them, the SRAM insertion table
  included, is an estimate.
- First access after reset. ``rst_n`` must be held low for at least 8 ``clk`` cycles. The
  first AXI4-Lite transfer is accepted at the ninth ``clk`` edge after ``rst_n`` rises at the
  latest (the interface note, section Meeting points), and the block issues no DRAM or CAS
  request for 2,048 cycles after reset.
