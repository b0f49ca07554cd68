Worst paths of the grade's final layout
=======================================

We timed the grade's final layout of commit fb7b518 (``build/g1100/flow``, with the hold ECO
stage and the ``clk_axi_phase`` register beside the clock root) on the parasitics that
``signoff run signoff/tunja_sc_1100.toml --only parasitics,slack,corners`` extracted from
the same layout, with the checks of ``make grade-layout-checks``, which run ``make
worst-paths`` with the grade's constraints (clk at 909 ps). Before it times anything, the
script holds the parasitics to the layout: the sign-off report beside them lists the same
DEF by content hash, and each SPEF holds exactly the DEF's nets on two pins or more. The
tables below are the excerpt that ``signoff/worst_paths.py`` writes, unedited; a slack
marked ``est.`` is the router's timer's where the sign-off's reports do not list the
endpoint.

The worst setup paths are still the bank read-modify-write, from a utilization SRAM's read
data back to its own write, the class that the grade keeps without a register (+52.1 ps);
the third is a flop-to-flop path from the swap tracker's fix state to the cold writer. The
worst hold paths at FF are a write operand into a utilization SRAM (+11.1 ps in mode func)
and scan hops, +8.4 ps in mode shift, after the 8 ps hold uncertainty.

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
     - ``u_live.u_util2.u_macro``
     - ``u_live.u_util2.u_macro``
     - SRAM to SRAM
     - 18
     - 338.7
     - 294.7
     - 52.1 (est.)
     - read into the same macro's write in one cycle through 18 cells: faster merge logic
   * - 2
     - ``u_live.u_util1.u_macro``
     - ``u_live.u_util1.u_macro``
     - SRAM to SRAM
     - 19
     - 341.4
     - 296.9
     - 55.4 (est.)
     - read into the same macro's write in one cycle through 19 cells: faster merge logic
   * - 3
     - ``u_swap.fix_state_q[0]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.buf_count_q[6]$_DFF_P_``
     - flop to flop
     - 24
     - 336.8
     - 282.1
     - 57.4
     - capture 39 ps ahead of launch: delay the capture branch
   * - 4
     - ``u_live.u_util2.u_macro``
     - ``u_live.u_util2.u_macro``
     - SRAM to SRAM
     - 19
     - 338.7
     - 294.7
     - 60.1 (est.)
     - read into the same macro's write in one cycle through 19 cells: faster merge logic
   * - 5
     - ``u_swap.fix_state_q[0]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.head_gstrb_q[3]$_DFFE_PP_``
     - flop to flop
     - 23
     - 336.8
     - 280.7
     - 60.3
     - capture 40 ps ahead of launch: delay the capture branch
   * - 6
     - ``u_live.u_util3.u_macro``
     - ``u_live.u_util3.u_macro``
     - SRAM to SRAM
     - 18
     - 339.5
     - 295.3
     - 60.7 (est.)
     - read into the same macro's write in one cycle through 18 cells: faster merge logic
   * - 7
     - ``u_live.u_util0.u_macro``
     - ``u_live.u_util0.u_macro``
     - SRAM to SRAM
     - 19
     - 337.5
     - 292.3
     - 60.8 (est.)
     - read into the same macro's write in one cycle through 19 cells: faster merge logic
   * - 8
     - ``u_live.u_util3.u_macro``
     - ``u_live.u_util3.u_macro``
     - SRAM to SRAM
     - 3
     - 339.5
     - 295.3
     - 62.4 (est.)
     - read into the same macro's write in one cycle through 3 cells: faster merge logic
   * - 9
     - ``u_regs.cfg_rmap_base[0]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[31]$_DFFE_PP_``
     - flop to flop
     - 26
     - 332.4
     - 280.8
     - 62.5
     - capture 36 ps ahead of launch: delay the capture branch
   * - 10
     - ``u_pack_hot.map_index_q[1]$_DFFE_PP_``
     - ``u_pack_hot.u_map.granule_q[15]$_DFFE_PP_``
     - flop to flop
     - 22
     - 321.1
     - 275.5
     - 65.9
     - 22 cells between the registers: upsize or move them closer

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
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_cmd$_DFFE_PP_``
     - input port
     - 8
     - 329.5
     - 255.9
     - 8461.6
     - met by 8.5 ns; not limiting
   * - 2
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_free_push$_DFFE_PP_``
     - input port
     - 8
     - 329.5
     - 256.1
     - 8463.5
     - met by 8.5 ns; not limiting
   * - 3
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_config$_DFFE_PP_``
     - input port
     - 6
     - 329.5
     - 256.1
     - 8489.0
     - met by 8.5 ns; not limiting
   * - 4
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[8]$_DFFE_PP_``
     - input port
     - 9
     - 329.5
     - 256.1
     - 8518.0
     - met by 8.5 ns; not limiting
   * - 5
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[2]$_DFFE_PP_``
     - input port
     - 8
     - 329.5
     - 256.4
     - 8521.2
     - met by 8.5 ns; not limiting
   * - 6
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[3]$_DFFE_PP_``
     - input port
     - 8
     - 329.5
     - 256.4
     - 8522.0
     - met by 8.5 ns; not limiting
   * - 7
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[1]$_DFFE_PP_``
     - input port
     - 8
     - 329.5
     - 256.3
     - 8522.2
     - met by 8.5 ns; not limiting
   * - 8
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_word[0]$_DFFE_PP_``
     - input port
     - 5
     - 329.5
     - 256.3
     - 8526.1
     - met by 8.5 ns; not limiting
   * - 9
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_irq_status$_DFFE_PP_``
     - input port
     - 6
     - 329.5
     - 256.1
     - 8526.6
     - met by 8.5 ns; not limiting
   * - 10
     - ``s_axil_araddr[0]``
     - ``u_regs.ar_counter$_DFFE_PP_``
     - input port
     - 6
     - 329.5
     - 252.4
     - 8530.8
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
     - ``u_regs.axi_flush_wait[11]$_DFFE_PP_``
     - ``u_rank.rank_bucket[0]$_DFFE_PP_``
     - scan
     - 2
     - 161.7
     - 220.8
     - 8.4
     - shift
     - scan hop through 2 cells, capture 49 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 2
     - ``u_regs.w_data[1]$_DFFE_PP_``
     - ``u_live.w_op[3][8]$_DFF_P_``
     - scan
     - 1
     - 161.6
     - 213.5
     - 9.6
     - shift
     - scan hop through 1 cell, capture 42 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 3
     - ``u_regs.axi_free_low[2]$_DFFE_PP_``
     - ``u_regs.table_data[35]$_DFFE_PP_``
     - scan
     - 2
     - 161.4
     - 216.9
     - 10.2
     - shift
     - scan hop through 2 cells, capture 46 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 4
     - ``u_regs.axi_cmd_arg_lo[2]$_DFFE_PP_``
     - ``u_regs.counter[6][20]$_DFF_P_``
     - scan
     - 2
     - 161.0
     - 214.0
     - 10.3
     - shift
     - scan hop through 2 cells, capture 43 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 5
     - ``u_regs.axi_cmd_arg_lo[4]$_DFFE_PP_``
     - ``u_regs.counter[4][19]$_DFF_P_``
     - scan
     - 1
     - 161.6
     - 213.9
     - 10.3
     - shift
     - scan hop through 1 cell, capture 43 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 6
     - ``u_regs.axi_data_base[28]$_DFFE_PP_``
     - ``u_regs.rd_data[20]$_DFFE_PP_``
     - scan
     - 2
     - 160.4
     - 215.0
     - 10.5
     - shift
     - scan hop through 2 cells, capture 45 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 7
     - ``u_regs.axi_cmd_arg_lo[3]$_DFFE_PP_``
     - ``u_regs.counter[3][16]$_DFF_P_``
     - scan
     - 2
     - 161.5
     - 214.7
     - 10.6
     - shift
     - scan hop through 2 cells, capture 44 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 8
     - ``u_regs.axi_data_base[5]$_DFFE_PP_``
     - ``u_regs.counter[6][21]$_DFF_P_``
     - scan
     - 1
     - 161.2
     - 214.1
     - 10.8
     - shift
     - scan hop through 1 cell, capture 43 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 9
     - ``u_regs.axi_cmd_arg_lo[15]$_DFFE_PP_``
     - ``u_regs.rd_data[14]$_DFFE_PP_``
     - scan
     - 2
     - 161.9
     - 215.1
     - 10.9
     - shift
     - scan hop through 2 cells, capture 44 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 10
     - ``u_regs.axi_cmd_arg_lo[21]$_DFFE_PP_``
     - ``u_regs.irq_flags[0]$_DFFE_PP_``
     - scan
     - 1
     - 159.8
     - 212.8
     - 11.0
     - shift
     - scan hop through 1 cell, capture 43 ps after launch: a hold buffer on SI or a closer clock leaf
