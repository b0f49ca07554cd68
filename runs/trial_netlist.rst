Trial netlist and placement
===========================

First synthesis
---------------

The first synthesis of the whole block, with every unit present but several still being
finished, gave 75,530 cells, 26,950 of them registers and 1,147 clock gates, and
39,703 um2 including the macros (26,800 um2). That is half again the planned 50,000 cells.
Most of the excess is registers: each packer holds a 40-line queue, a three-beat
compaction window and a 512-bit write register (about 6,200 flops each), and the
extractor's 64-entry staging queue holds about 4,200 bits. The core was sized from this
run at 52% starting utilization: 277.8 x 277.8 um.

SWAP_ENTRIES
------------

The plan sets SWAP_ENTRIES within 17 to 24, nearest the planned cell count, and 17 is the
least that keeps one line every two cycles in the tracker alone. In the whole block a
swap entry also waits for the port register and the result path, so 17 entries did not
hold the rate. The workload run of the testbench (RTL 45fc959, translation round trip 32
cycles at the pins) gave:

============  ===============  ============
entries       cycles per line  limit 2.0
============  ===============  ============
17            2.223            missed
18            2.125            missed
19            2.036            missed
20            1.966            met
============  ===============  ============

Since the cell count is over the plan at any value, we keep 20, the least that meets the
locked throughput goal. Each entry costs about 240 cells.

Placement
---------

The first placement (RTL still in progress) read WNS -212 ps and TNS -1.42 ns at SS with
ideal clocks. Every failing path ended at an AXI4-Lite handshake output or ``irq``:

.. code-block:: text

   u_clocks.rst_axi -> u_regs in_reset -> s_axil_awready   required 1000 ps, budget 1000 ps

These outputs are forced low by the reset registers, which are ``clk`` registers, so they
had the clk-to-clk_axi single cycle less the 1.0 ns output budget. The reset registers
only ever lower the outputs, and only while ``clk_axi`` is stopped; the outputs rise from
``clk_axi`` registers. A false path from the two reset registers to these six ports, with
its reason in the SDC, removed them. With the complete RTL (45fc959, 86,911 cells,
40,549 um2 with macros) detailed placement then read:

.. code-block:: text

   worst slack max 24.39
   tns max 0.00
   u_live.u_util3.u_macro/ce_in (fakeram7_2048x39)  920.00  895.61   24.39 (MET)
   u_live.u_util1.u_macro/wd_in[16] (fakeram7_2048x39)  920.00  893.80   26.20 (MET)

The worst paths are the utilization banks' read-modify-write, from the macro's read data
through the count update into its write data, as the plan expected. Utilization after
placement is 56.2%, SLVT 7.1% of 97,864 placed cells. Hold is not judged before the tree.
