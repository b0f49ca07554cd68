Worst paths of the final layout
===============================

We timed the final layout, built by the flow of commit 29796ff (RTL frozen at ee382a7,
with the line-queue assertions of 2d3c725, which change no logic), on the parasitics that
the whole sign-off of that commit extracted from it, and kept the ten worst setup paths
at SS and the ten worst hold paths at FF in both modes. The run was made on 2026-12-25
with ``make worst-paths FLOW_OUT=<layout> PARASITICS=<sign-off>/parasitics``, which runs
``signoff/worst_paths.py``: four sessions of the router's timer (SS and FF, func and
shift) on the kit's LEF and Liberty, the DEF, the SPEF of the corner and the project's
constraints with the built clock tree. It took 30 s. The tables below are the excerpt
that the script writes, and the CSV beside it in the build folder holds the same rows.

The sessions read the constraints as the sign-off does: propagated clocks, 5% OCV and the
SRAMs' 10% derate. The sign-off extracts the layout once with the kit's RC rules, so the
SS and FF parasitics are the same file and the corners differ in their Liberty alone.

Reading the tables
------------------

- Depth counts the cells on the data path between the start and the end register, buffers
  included. A depth of 0 is a bare wire from Q to the next pin.
- Launch and capture are the clock's arrival at the clock pin of the start and the end
  register, counted from the edge at the ``clk`` port, as the check times them: late at
  launch and early at capture for setup, and the other way round for hold. The timer gives
  back the pessimism of the tree that the two share.
- For an input port, launch is the arrival at the register from which the SDC counts the
  port's budget.
- The class follows the start and end cells: a ``fakeram*`` master is an SRAM, then ports,
  then a change of clock, and a path that ends at a scan input (``SI``) is a scan hop.
- Every figure on a path that touches an SRAM rests on the SRAMs' typical-only models and
  is an estimate. None of the forty paths below touches one.

Agreement with the sign-off
---------------------------

The sign-off's reports list five paths a group. Where they list the same endpoint, the
router's timer reads setup 0.6 to 1.2 ps better on all but one (a shift input path,
4.0 ps worse), and hold within 1.2 ps either way.

=====================================  ===================  ===================
figure                                 sign-off             this run
=====================================  ===================  ===================
setup WNS, func, SS                    +23.3 ps             +24.4 ps
setup WNS, shift, SS                   +8,300.8 ps          +8,302.0 ps
hold WNS, func, FF                     +3.9 ps              +4.0 ps
hold, shift, FF, ``dram_rd_rsp_data``  +3.7 ps              +4.9 ps
=====================================  ===================  ===================

What moves each class
---------------------

clk_axi to clk. All ten worst setup paths start at a base-address register of the register
file (``u_regs.cfg_rmap_base[1]``) on ``clk_axi`` and end in the 32-bit address sums of the
swap tracker, the cold packer's writer and the extractor, through 25 to 29 cells of carry
chain. The divided clock reaches that register at 374 ps, because its branch passes the
divider flop, the clock select and the register file's gate, while the capturing ``clk``
leaves are at 259 to 263 ps. The launch comes 101 to 105 ps after the capture. An earlier
``clk_axi`` branch, later capture leaves on these address registers, or a faster adder in
synthesis would move them. The SRAM read-modify-write paths of the earlier layout are no
longer among the ten.

Input ports (scan shift). At the 10 ns shift clock the worst setup paths are the AXI4-Lite
inputs into the register file, met by 8.3 ns. Nothing needs to move.

Scan hops (hold). Six of the ten worst hold paths at FF end at a scan input, in both modes.
The worst are short hops from the write arbiter's output registers (``u_dram.wr_or_data_q``)
and the cold packer's map lanes into the writers' data registers, where the capture
branch, behind another clock gate, comes later than the launch. A hold buffer on those SI
nets or a restitch that keeps each hop under one gate would move them.

Input ports (hold). The DRAM read data and the notice locations reach their port registers
through three cells, with a minimum input delay of 0 against the clock's mean arrival. At
FF they hold by 4 to 7 ps. A larger minimum delay in the chip, or a hold buffer at these
port registers, would move them; the chip team's budgets are in the integration notes.

No flop-to-flop, SRAM, output-port or ``clk`` to ``clk_axi`` path is among the ten worst of
any table. The notes in the last column are drawn by rule from each path's class, skew and
depth. No change was tried.

Worst paths
-----------

.. list-table:: Setup, functional mode, SS
   :header-rows: 1

   * - rank
     - start
     - end
     - class
     - depth
     - launch (ps)
     - capture (ps)
     - slack (ps)
     - what would move it
   * - 1
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[31]$_DFFE_PP_``
     - clk_axi to clk
     - 29
     - 373.8
     - 260.9
     - 24.4
     - launch 103 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (29 cells)
   * - 2
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_addr[31]$_DFFE_PP_``
     - clk_axi to clk
     - 25
     - 373.8
     - 259.0
     - 26.1
     - launch 105 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (25 cells)
   * - 3
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[29]$_DFFE_PP_``
     - clk_axi to clk
     - 29
     - 373.8
     - 260.9
     - 28.6
     - launch 103 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (29 cells)
   * - 4
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[30]$_DFFE_PP_``
     - clk_axi to clk
     - 29
     - 373.8
     - 260.8
     - 28.9
     - launch 103 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (29 cells)
   * - 5
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[28]$_DFFE_PP_``
     - clk_axi to clk
     - 29
     - 373.8
     - 260.6
     - 29.1
     - launch 103 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (29 cells)
   * - 6
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_extr.u_reads.rd_addr_q[31]$_DFFE_PP_``
     - clk_axi to clk
     - 28
     - 373.8
     - 262.8
     - 29.8
     - launch 101 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (28 cells)
   * - 7
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[25]$_DFFE_PP_``
     - clk_axi to clk
     - 29
     - 373.8
     - 260.1
     - 32.7
     - launch 104 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (29 cells)
   * - 8
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_addr[28]$_DFFE_PP_``
     - clk_axi to clk
     - 25
     - 373.8
     - 259.1
     - 33.2
     - launch 105 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (25 cells)
   * - 9
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[26]$_DFFE_PP_``
     - clk_axi to clk
     - 28
     - 373.8
     - 261.1
     - 35.4
     - launch 103 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (28 cells)
   * - 10
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[24]$_DFFE_PP_``
     - clk_axi to clk
     - 28
     - 373.8
     - 260.4
     - 35.7
     - launch 104 ps after capture across the divider: an earlier clk_axi branch or a shorter sum (28 cells)

.. list-table:: Setup, scan shift, SS
   :header-rows: 1

   * - rank
     - start
     - end
     - class
     - depth
     - launch (ps)
     - capture (ps)
     - slack (ps)
     - what would move it
   * - 1
     - ``s_axil_araddr[0]``
     - ``u_regs.ar_error$_DFFE_PP_``
     - input port
     - 9
     - 313.1
     - 257.9
     - 8302.0
     - met by 8.3 ns; not limiting
   * - 2
     - ``s_axil_araddr[0]``
     - ``u_regs.ar_counter$_DFFE_PP_``
     - input port
     - 11
     - 313.1
     - 259.0
     - 8334.8
     - met by 8.3 ns; not limiting
   * - 3
     - ``s_axil_araddr[0]``
     - ``u_regs.ar_released$_DFFE_PP_``
     - input port
     - 10
     - 313.1
     - 257.4
     - 8355.8
     - met by 8.4 ns; not limiting
   * - 4
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_cmd$_DFFE_PP_``
     - input port
     - 11
     - 313.1
     - 250.6
     - 8390.9
     - met by 8.4 ns; not limiting
   * - 5
     - ``s_axil_arvalid``
     - ``u_regs.ar_index[2]$_DFFE_PP_``
     - input port
     - 10
     - 313.1
     - 265.4
     - 8407.9
     - met by 8.4 ns; not limiting
   * - 6
     - ``s_axil_araddr[0]``
     - ``u_regs.ar_hist$_DFFE_PP_``
     - input port
     - 9
     - 313.1
     - 262.8
     - 8417.8
     - met by 8.4 ns; not limiting
   * - 7
     - ``s_axil_arvalid``
     - ``u_regs.ar_index[1]$_DFFE_PP_``
     - input port
     - 10
     - 313.1
     - 265.4
     - 8422.0
     - met by 8.4 ns; not limiting
   * - 8
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_config$_DFFE_PP_``
     - input port
     - 10
     - 313.1
     - 250.5
     - 8425.1
     - met by 8.4 ns; not limiting
   * - 9
     - ``s_axil_arvalid``
     - ``u_regs.ar_index[4]$_DFFE_PP_``
     - input port
     - 7
     - 313.1
     - 259.0
     - 8439.3
     - met by 8.4 ns; not limiting
   * - 10
     - ``s_axil_arvalid``
     - ``u_regs.ar_index[0]$_DFFE_PP_``
     - input port
     - 8
     - 313.1
     - 262.3
     - 8466.8
     - met by 8.5 ns; not limiting

.. list-table:: Hold, FF
   :header-rows: 1

   * - rank
     - start
     - end
     - class
     - depth
     - launch (ps)
     - capture (ps)
     - slack (ps)
     - modes
     - what would move it
   * - 1
     - ``u_dram.wr_or_data_q[369]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.wr_data[505]$_DFFE_PP_``
     - scan
     - 2
     - 173.1
     - 210.9
     - 4.0
     - func, shift
     - scan hop through 2 cells, capture 31 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 2
     - ``dram_rd_rsp_data[39]``
     - ``u_dram.rsp_data_q[39]$_DFF_P_``
     - input port
     - 3
     - 171.6
     - 204.0
     - 4.5
     - func
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 3
     - ``ntc_location[25]``
     - ``u_live.port_loc[25]$_DFF_P_``
     - input port
     - 3
     - 171.6
     - 195.6
     - 4.7
     - func
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 4
     - ``ntc_location[25]``
     - ``u_live.port_seg[6]$_DFF_P_``
     - input port
     - 3
     - 171.6
     - 195.5
     - 4.8
     - func
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 5
     - ``u_pack_cold.u_map.lane_q[5][8]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_data[435]$_DFFE_PP_``
     - scan
     - 0
     - 171.3
     - 210.5
     - 5.9
     - func, shift
     - direct scan hop, capture 19 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 6
     - ``u_dram.wr_or_data_q[319]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.wr_data[370]$_DFFE_PP_``
     - scan
     - 1
     - 181.6
     - 210.7
     - 5.9
     - func, shift
     - scan hop through 1 cell, capture 23 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 7
     - ``u_dram.wr_sk_data_q[509]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_data[505]$_DFFE_PP_``
     - scan
     - 0
     - 180.2
     - 204.1
     - 6.3
     - func, shift
     - direct scan hop, capture 17 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 8
     - ``u_regs.rdata[11]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.meta_closing[59]$_DFFE_PP_``
     - scan
     - 0
     - 163.1
     - 210.3
     - 6.3
     - shift
     - direct scan hop, capture 41 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 9
     - ``dram_rd_rsp_data[35]``
     - ``u_dram.rsp_data_q[35]$_DFF_P_``
     - input port
     - 3
     - 171.6
     - 203.9
     - 6.5
     - func
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 10
     - ``u_pack_cold.u_map.lane_q[5][2]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_data[334]$_DFFE_PP_``
     - scan
     - 0
     - 171.4
     - 210.2
     - 6.9
     - func, shift
     - direct scan hop, capture 19 ps after launch: a hold buffer on SI or a closer clock leaf
