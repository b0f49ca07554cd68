Worst paths of the grade's final layout
=======================================

We timed the grade's final layout (``build/g1100/flow``, built by the flow of commit
5a319ab and rebuilt byte for byte from a clean clone, ``runs/clean_rebuild_1100.rst``) on
the parasitics that ``signoff run signoff/tunja_sc_1100.toml --only parasitics`` extracted
from it, with ``make grade-layout-checks``, which runs ``make worst-paths`` with the
grade's constraints (clk at 909 ps). Before it times anything, the script holds the
parasitics to the layout: the sign-off report beside them lists the same DEF by content
hash, and each SPEF holds exactly the DEF's nets on two pins or more. The tables below are
the excerpt that the script writes; slacks are from the router's timer, whose worst setup
slack (+21.2 ps) is 4.7 ps under the sign-off's (+25.9 ps) on the same path, and whose
hold slacks equal the sign-off's.

Every setup path of the ten worst starts at a configuration copy (``u_regs.cfg_rmap_base``)
and ends in a 32-bit address sum of a packer's writer or the swap tracker, as in 1.0, but
now both ends are on ``clk``. The copies' gate, ``u_gate_config``, sits at the end of a
chain of tree buffers that the tree builder added to balance it, so the copies are clocked
50 to 65 ps after the registers that capture their sums at SS, and about 30 ps after the
registers whose scan hops end at them, which gives the worst hold paths at FF. The bank
read-modify-write from SRAM to SRAM is not among the ten worst (+39.4 ps by the
sign-off's timer).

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
     - ``u_pack_hot.u_writer.wr_addr[30]$_DFFE_PP_``
     - flop to flop
     - 27
     - 348.4
     - 294.1
     - 21.2
     - capture 38 ps ahead of launch: delay the capture branch
   * - 2
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[26]$_DFFE_PP_``
     - flop to flop
     - 29
     - 348.4
     - 293.8
     - 27.7
     - capture 32 ps ahead of launch: delay the capture branch
   * - 3
     - ``u_regs.cfg_rmap_base[0]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_addr[26]$_DFFE_PP_``
     - flop to flop
     - 25
     - 348.5
     - 285.4
     - 27.8
     - capture 49 ps ahead of launch: delay the capture branch
   * - 4
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[27]$_DFFE_PP_``
     - flop to flop
     - 29
     - 348.4
     - 293.8
     - 28.9
     - capture 32 ps ahead of launch: delay the capture branch
   * - 5
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.wr_addr[28]$_DFFE_PP_``
     - flop to flop
     - 27
     - 348.4
     - 293.4
     - 32.7
     - capture 39 ps ahead of launch: delay the capture branch
   * - 6
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.wr_addr[24]$_DFFE_PP_``
     - flop to flop
     - 25
     - 348.4
     - 293.6
     - 36.3
     - capture 39 ps ahead of launch: delay the capture branch
   * - 7
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.wr_addr[26]$_DFFE_PP_``
     - flop to flop
     - 26
     - 348.4
     - 294.0
     - 36.3
     - capture 38 ps ahead of launch: delay the capture branch
   * - 8
     - ``u_live.u_util3.u_macro``
     - ``u_live.u_util3.u_macro``
     - SRAM to SRAM
     - 17
     - 357.8
     - 307.9
     - 39.0 (est.)
     - read into the same macro's write in one cycle through 17 cells: faster merge logic
   * - 9
     - ``u_live.u_util2.u_macro``
     - ``u_live.u_util2.u_macro``
     - SRAM to SRAM
     - 20
     - 357.5
     - 307.5
     - 39.1 (est.)
     - read into the same macro's write in one cycle through 20 cells: faster merge logic
   * - 10
     - ``u_regs.cfg_rmap_base[1]$_DFFE_PP_``
     - ``u_swap.fix_addr_q[31]$_DFFE_PP_``
     - flop to flop
     - 28
     - 348.4
     - 293.3
     - 42.3
     - capture 32 ps ahead of launch: delay the capture branch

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
     - ``u_clocks.rst$_DFF_P_``
     - ``s_axil_bvalid``
     - output port
     - 11
     - 360.2
     - 277.1
     - 8319.6
     - met by 8.3 ns; not limiting
   * - 2
     - ``u_clocks.rst$_DFF_P_``
     - ``irq``
     - output port
     - 11
     - 360.2
     - 277.1
     - 8323.9
     - met by 8.3 ns; not limiting
   * - 3
     - ``s_axil_awaddr[1]``
     - ``u_regs.aw_config$_DFFE_PP_``
     - input port
     - 8
     - 346.7
     - 274.5
     - 8437.9
     - met by 8.4 ns; not limiting
   * - 4
     - ``u_clocks.rst$_DFF_P_``
     - ``s_axil_wready``
     - output port
     - 8
     - 360.2
     - 277.1
     - 8442.4
     - met by 8.4 ns; not limiting
   * - 5
     - ``s_axil_araddr[0]``
     - ``u_regs.ar_error$_DFFE_PP_``
     - input port
     - 8
     - 346.7
     - 280.6
     - 8443.2
     - met by 8.4 ns; not limiting
   * - 6
     - ``u_clocks.rst$_DFF_P_``
     - ``s_axil_rvalid``
     - output port
     - 8
     - 360.2
     - 277.1
     - 8456.2
     - met by 8.5 ns; not limiting
   * - 7
     - ``s_axil_araddr[0]``
     - ``u_regs.ar_notice$_DFFE_PP_``
     - input port
     - 8
     - 346.7
     - 280.8
     - 8476.0
     - met by 8.5 ns; not limiting
   * - 8
     - ``s_axil_awaddr[1]``
     - ``u_regs.aw_cmd$_DFFE_PP_``
     - input port
     - 8
     - 346.7
     - 274.5
     - 8480.3
     - met by 8.5 ns; not limiting
   * - 9
     - ``u_clocks.rst$_DFF_P_``
     - ``s_axil_arready``
     - output port
     - 8
     - 360.2
     - 277.1
     - 8482.8
     - met by 8.5 ns; not limiting
   * - 10
     - ``s_axil_awaddr[1]``
     - ``u_regs.aw_irq_status$_DFFE_PP_``
     - input port
     - 7
     - 346.7
     - 274.5
     - 8498.5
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
     - ``u_pack_cold.queue_line[10][13]$_DFFE_PP_``
     - ``u_regs.cfg_rmap_base[26]$_DFFE_PP_``
     - scan
     - 0
     - 184.1
     - 218.0
     - 6.5
     - func, shift
     - direct scan hop, capture 25 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 2
     - ``u_pack_cold.u_map.gen_q[1]$_DFFE_PP_``
     - ``u_pack_hot.end_pos_q[5]$_DFFE_PP_``
     - scan
     - 0
     - 191.8
     - 220.1
     - 7.2
     - func, shift
     - direct scan hop, capture 20 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 3
     - ``u_live.w_op[2][7]$_DFF_P_``
     - ``u_live.u_util2.u_macro``
     - flop to SRAM
     - 1
     - 189.9
     - 225.5
     - 7.9 (est.)
     - func, shift
     - hold at the macro with skew 16 ps: a hold buffer beside the pin
   * - 4
     - ``u_pack_cold.dest_seg_q[4]$_DFFE_PP_``
     - ``u_regs.cmd_arg_lo[19]$_DFFE_PP_``
     - scan
     - 0
     - 186.6
     - 217.2
     - 8.3
     - func, shift
     - direct scan hop, capture 22 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 5
     - ``u_pack_cold.u_writer.wr_addr[4]$_DFFE_PP_``
     - ``u_regs.cfg_rmap_base[0]$_DFFE_PP_``
     - scan
     - 0
     - 184.2
     - 216.6
     - 8.9
     - func, shift
     - direct scan hop, capture 24 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 6
     - ``u_pack_cold.u_writer.wr_addr[14]$_DFFE_PP_``
     - ``u_regs.cfg_data_base[14]$_DFFE_PP_``
     - scan
     - 0
     - 184.2
     - 216.7
     - 9.9
     - func, shift
     - direct scan hop, capture 24 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 7
     - ``u_pack_cold.queue_line[10][15]$_DFFE_PP_``
     - ``u_regs.cfg_data_base[26]$_DFFE_PP_``
     - scan
     - 0
     - 184.2
     - 218.0
     - 10.1
     - func, shift
     - direct scan hop, capture 25 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 8
     - ``u_pack_cold.u_map.lane_q[1][33]$_DFFE_PP_``
     - ``u_pack_cold.u_front.window[4][61]$_DFFE_PP_``
     - scan
     - 0
     - 191.3
     - 228.3
     - 10.2
     - func, shift
     - direct scan hop, capture 15 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 9
     - ``u_live.w_row[0][8]$_DFF_P_``
     - ``u_live.u_util0.u_macro``
     - flop to SRAM
     - 2
     - 185.0
     - 220.6
     - 10.3 (est.)
     - func, shift
     - hold at the macro with skew 14 ps: a hold buffer beside the pin
   * - 10
     - ``u_pack_hot.u_front.window[4][50]$_DFFE_PP_``
     - ``u_pack_hot.u_front.window[5][44]$_DFFE_PP_``
     - scan
     - 0
     - 184.9
     - 220.8
     - 10.4
     - func, shift
     - direct scan hop, capture 15 ps after launch: a hold buffer on SI or a closer clock leaf
