Worst paths of the grade's final layout
=======================================

We timed the grade's final layout of commit 838f6ff (``build/g1100/flow``) on the parasitics
that ``signoff run signoff/tunja_sc_1100.toml --only parasitics`` extracted from the same
layout, with the checks of ``make grade-layout-checks``, which run ``make worst-paths`` with
the grade's constraints (clk at 909 ps). Before it times anything, the script holds the
parasitics to the layout: the sign-off report beside them lists the same DEF by content
hash, and each SPEF holds exactly the DEF's nets on two pins or more. The tables below are
the excerpt that ``signoff/worst_paths.py`` writes, unedited; a slack marked ``est.`` is the
router's timer's where the sign-off's reports do not list the endpoint.

The four worst setup paths are the bank read-modify-write, from a utilization SRAM's read
data back to its own write, the class that the grade keeps without a register; the next
start at a configuration copy. The worst hold paths are scan hops at FF, +8.6 ps in mode
func and +1.7 ps in mode shift, after the 8 ps hold uncertainty.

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
     - ``u_live.u_util1.u_macro``
     - ``u_live.u_util1.u_macro``
     - SRAM to SRAM
     - 19
     - 350.7
     - 306.5
     - 43.6 (est.)
     - read into the same macro's write in one cycle through 19 cells: faster merge logic
   * - 2
     - ``u_live.u_util0.u_macro``
     - ``u_live.u_util0.u_macro``
     - SRAM to SRAM
     - 18
     - 351.2
     - 307.2
     - 53.3 (est.)
     - read into the same macro's write in one cycle through 18 cells: faster merge logic
   * - 3
     - ``u_live.u_util3.u_macro``
     - ``u_live.u_util3.u_macro``
     - SRAM to SRAM
     - 17
     - 347.9
     - 304.1
     - 58.1 (est.)
     - read into the same macro's write in one cycle through 17 cells: faster merge logic
   * - 4
     - ``u_live.u_util1.u_macro``
     - ``u_live.u_util1.u_macro``
     - SRAM to SRAM
     - 21
     - 350.7
     - 306.5
     - 58.8 (est.)
     - read into the same macro's write in one cycle through 21 cells: faster merge logic
   * - 5
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_addr[30]$_DFFE_PP_``
     - flop to flop
     - 21
     - 341.2
     - 290.7
     - 59.0
     - capture 41 ps ahead of launch: delay the capture branch
   * - 6
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_addr[31]$_DFFE_PP_``
     - flop to flop
     - 21
     - 341.2
     - 290.7
     - 59.2
     - capture 41 ps ahead of launch: delay the capture branch
   * - 7
     - ``u_live.u_util1.u_macro``
     - ``u_live.u_util1.u_macro``
     - SRAM to SRAM
     - 18
     - 350.7
     - 306.5
     - 60.2 (est.)
     - read into the same macro's write in one cycle through 18 cells: faster merge logic
   * - 8
     - ``u_live.u_util1.u_macro``
     - ``u_live.u_util1.u_macro``
     - SRAM to SRAM
     - 19
     - 350.7
     - 306.5
     - 61.4 (est.)
     - read into the same macro's write in one cycle through 19 cells: faster merge logic
   * - 9
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_addr[29]$_DFFE_PP_``
     - flop to flop
     - 21
     - 341.2
     - 290.7
     - 61.5
     - capture 41 ps ahead of launch: delay the capture branch
   * - 10
     - ``cas_rsp_tag[2]``
     - ``u_swap.rsp_tag_q[2]$_DFF_P_``
     - input port
     - 6
     - 341.9
     - 297.7
     - 62.0
     - port budget and 6 cells: a port register nearer the pin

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
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[7]$_DFFE_PP_``
     - input port
     - 10
     - 341.8
     - 272.0
     - 8494.7
     - met by 8.5 ns; not limiting
   * - 2
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_config$_DFFE_PP_``
     - input port
     - 9
     - 341.8
     - 257.8
     - 8518.7
     - met by 8.5 ns; not limiting
   * - 3
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_free_push$_DFFE_PP_``
     - input port
     - 7
     - 341.8
     - 258.0
     - 8521.8
     - met by 8.5 ns; not limiting
   * - 4
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_cmd$_DFFE_PP_``
     - input port
     - 7
     - 341.8
     - 257.9
     - 8522.3
     - met by 8.5 ns; not limiting
   * - 5
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[8]$_DFFE_PP_``
     - input port
     - 9
     - 341.8
     - 272.1
     - 8535.7
     - met by 8.5 ns; not limiting
   * - 6
     - ``s_axil_awaddr[6]``
     - ``u_regs.aw_irq_status$_DFFE_PP_``
     - input port
     - 7
     - 341.8
     - 258.0
     - 8537.6
     - met by 8.5 ns; not limiting
   * - 7
     - ``s_axil_araddr[1]``
     - ``u_regs.ar_error$_DFFE_PP_``
     - input port
     - 8
     - 341.8
     - 258.1
     - 8550.8
     - met by 8.6 ns; not limiting
   * - 8
     - ``s_axil_araddr[1]``
     - ``u_regs.ar_counter$_DFFE_PP_``
     - input port
     - 8
     - 341.8
     - 257.9
     - 8555.3
     - met by 8.6 ns; not limiting
   * - 9
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_word[0]$_DFFE_PP_``
     - input port
     - 6
     - 341.8
     - 256.7
     - 8561.4
     - met by 8.6 ns; not limiting
   * - 10
     - ``s_axil_araddr[1]``
     - ``u_regs.ar_hist$_DFFE_PP_``
     - input port
     - 6
     - 341.8
     - 257.3
     - 8561.8
     - met by 8.6 ns; not limiting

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
     - ``u_regs.ar_index[1]$_DFFE_PP_``
     - ``u_regs.cmd_q_seg[2][9]$_DFFE_PP_``
     - scan
     - 3
     - 173.1
     - 225.7
     - 1.7
     - shift
     - scan hop through 3 cells, capture 46 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 2
     - ``u_regs.ar_notice$_DFFE_PP_``
     - ``u_live.slot_lines[1][3]$_DFFE_PP_``
     - scan
     - 3
     - 163.6
     - 229.7
     - 6.6
     - shift
     - scan hop through 3 cells, capture 54 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 3
     - ``u_regs.ar_released$_DFFE_PP_``
     - ``u_live.slot_lines[2][0]$_DFFE_PP_``
     - scan
     - 2
     - 165.7
     - 230.8
     - 7.2
     - shift
     - scan hop through 2 cells, capture 54 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 4
     - ``u_extr.map_done_slot_q[2]$_DFF_P_``
     - ``u_live.slot_count[4][9]$_DFFE_PP_``
     - scan
     - 0
     - 195.6
     - 224.5
     - 8.6
     - func, shift
     - direct scan hop, capture 19 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 5
     - ``u_pack_cold.dest_opened_q[1]$_DFFE_PP_``
     - ``u_regs.cmd_arg_lo[17]$_DFFE_PP_``
     - scan
     - 1
     - 185.3
     - 217.8
     - 8.9
     - func, shift
     - scan hop through 1 cell, capture 26 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 6
     - ``u_regs.axi_cmd_arg_lo[15]$_DFFE_PP_``
     - ``u_regs.counter[2][15]$_DFF_P_``
     - scan
     - 2
     - 172.7
     - 221.5
     - 8.9
     - shift
     - scan hop through 2 cells, capture 42 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 7
     - ``u_regs.w_data[27]$_DFFE_PP_``
     - ``u_regs.cmd_q_seg[0][11]$_DFFE_PP_``
     - flop to flop
     - 2
     - 173.4
     - 225.7
     - 9.2
     - shift
     - 2 cells, capture 46 ps after launch: a hold buffer at the endpoint
   * - 8
     - ``u_pack_cold.sw_line[11]$_DFFE_PP_``
     - ``u_pack_hot.queue_line[35][21]$_DFFE_PP_``
     - scan
     - 0
     - 185.6
     - 221.9
     - 9.4
     - func, shift
     - direct scan hop, capture 30 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 9
     - ``u_pack_cold.u_front.window[8][96]$_DFFE_PP_``
     - ``u_pack_cold.u_front.window[9][109]$_DFFE_PP_``
     - scan
     - 0
     - 191.2
     - 224.8
     - 9.9
     - func, shift
     - direct scan hop, capture 19 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 10
     - ``u_pack_cold.queue_old[13][10]$_DFFE_PP_``
     - ``u_pack_cold.queue_old[30][5]$_DFFE_PP_``
     - scan
     - 0
     - 189.7
     - 220.4
     - 10.0
     - func, shift
     - direct scan hop, capture 13 ps after launch: a hold buffer on SI or a closer clock leaf
