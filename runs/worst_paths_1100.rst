Worst paths of the grade's final layout
=======================================

We timed the grade's final layout of commit 4172330 (``build/g1100/flow``, with the hold ECO
stage) on the parasitics that ``signoff run signoff/tunja_sc_1100.toml --only
parasitics,slack,corners`` extracted from the same layout, with the checks of ``make
grade-layout-checks``, which run ``make worst-paths`` with the grade's constraints (clk at
909 ps). Before it times anything, the script holds the parasitics to the layout: the
sign-off report beside them lists the same DEF by content hash, and each SPEF holds exactly
the DEF's nets on two pins or more. The tables below are the excerpt that
``signoff/worst_paths.py`` writes, unedited; a slack marked ``est.`` is the router's timer's
where the sign-off's reports do not list the endpoint.

The worst setup paths are the bank read-modify-write, from a utilization SRAM's read data
back to its own write, the class that the grade keeps without a register (+6.5 ps); the
third starts at a configuration copy. The worst hold paths at FF are port inputs of the
notice port, +7.1 ps in mode shift, after the 8 ps hold uncertainty, and scan hops.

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
     - 19
     - 327.4
     - 282.5
     - 6.5 (est.)
     - read into the same macro's write in one cycle through 19 cells: faster merge logic
   * - 2
     - ``u_live.u_util0.u_macro``
     - ``u_live.u_util0.u_macro``
     - SRAM to SRAM
     - 5
     - 321.7
     - 277.7
     - 9.1 (est.)
     - read into the same macro's write in one cycle through 5 cells: faster merge logic
   * - 3
     - ``u_regs.cfg_rmap_base[9]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.wr_addr[29]$_DFFE_PP_``
     - flop to flop
     - 20
     - 319.5
     - 269.0
     - 16.4
     - capture 40 ps ahead of launch: delay the capture branch
   * - 4
     - ``u_live.u_util3.u_macro``
     - ``u_live.u_util3.u_macro``
     - SRAM to SRAM
     - 18
     - 327.9
     - 282.9
     - 17.0 (est.)
     - read into the same macro's write in one cycle through 18 cells: faster merge logic
   * - 5
     - ``u_live.u_util3.u_macro``
     - ``u_live.u_util3.u_macro``
     - SRAM to SRAM
     - 19
     - 327.9
     - 282.9
     - 25.5 (est.)
     - read into the same macro's write in one cycle through 19 cells: faster merge logic
   * - 6
     - ``u_live.u_util2.u_macro``
     - ``u_live.u_util2.u_macro``
     - SRAM to SRAM
     - 18
     - 327.4
     - 282.5
     - 25.6 (est.)
     - read into the same macro's write in one cycle through 18 cells: faster merge logic
   * - 7
     - ``u_live.u_util3.u_macro``
     - ``u_live.u_util3.u_macro``
     - SRAM to SRAM
     - 18
     - 327.9
     - 282.9
     - 27.5 (est.)
     - read into the same macro's write in one cycle through 18 cells: faster merge logic
   * - 8
     - ``u_pack_hot.u_front.half_gen_q[0]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.head_gstrb_q[3]$_DFFE_PP_``
     - flop to flop
     - 18
     - 317.6
     - 269.0
     - 33.0
     - capture 22 ps ahead of launch: delay the capture branch
   * - 9
     - ``u_pack_hot.u_front.half_gen_q[0]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.head_closing_q$_DFFE_PP_``
     - flop to flop
     - 18
     - 317.6
     - 268.9
     - 34.2
     - capture 22 ps ahead of launch: delay the capture branch
   * - 10
     - ``u_pack_hot.u_front.half_gen_q[0]$_DFFE_PP_``
     - ``u_pack_hot.u_writer.head_gstrb_q[0]$_DFFE_PP_``
     - flop to flop
     - 18
     - 317.6
     - 268.9
     - 37.8
     - capture 22 ps ahead of launch: delay the capture branch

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
     - ``u_regs.aw_config$_DFFE_PP_``
     - input port
     - 11
     - 315.8
     - 251.0
     - 8404.8
     - met by 8.4 ns; not limiting
   * - 2
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_cmd$_DFFE_PP_``
     - input port
     - 10
     - 315.8
     - 251.0
     - 8405.8
     - met by 8.4 ns; not limiting
   * - 3
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_free_push$_DFFE_PP_``
     - input port
     - 9
     - 315.8
     - 251.0
     - 8447.1
     - met by 8.4 ns; not limiting
   * - 4
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[7]$_DFFE_PP_``
     - input port
     - 10
     - 315.8
     - 255.3
     - 8450.9
     - met by 8.5 ns; not limiting
   * - 5
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[4]$_DFFE_PP_``
     - input port
     - 10
     - 315.8
     - 250.6
     - 8454.2
     - met by 8.5 ns; not limiting
   * - 6
     - ``s_axil_awaddr[0]``
     - ``u_regs.aw_irq_status$_DFFE_PP_``
     - input port
     - 8
     - 315.8
     - 251.0
     - 8470.0
     - met by 8.5 ns; not limiting
   * - 7
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[6]$_DFFE_PP_``
     - input port
     - 10
     - 315.8
     - 255.3
     - 8474.1
     - met by 8.5 ns; not limiting
   * - 8
     - ``s_axil_araddr[8]``
     - ``u_regs.ar_error$_DFFE_PP_``
     - input port
     - 8
     - 315.8
     - 248.3
     - 8481.0
     - met by 8.5 ns; not limiting
   * - 9
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[3]$_DFFE_PP_``
     - input port
     - 8
     - 315.8
     - 252.5
     - 8493.6
     - met by 8.5 ns; not limiting
   * - 10
     - ``s_axil_awvalid``
     - ``u_regs.aw_word[1]$_DFFE_PP_``
     - input port
     - 8
     - 315.8
     - 252.6
     - 8494.0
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
     - ``ntc_location[27]``
     - ``u_live.port_loc[27]$_DFF_P_``
     - input port
     - 4
     - 176.1
     - 217.4
     - 7.1
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 2
     - ``u_regs.rdata[11]$_DFFE_PP_``
     - ``u_pack_cold.u_writer.meta_gen[21]$_DFFE_PP_``
     - scan
     - 0
     - 163.7
     - 214.2
     - 7.8
     - shift
     - direct scan hop, capture 44 ps after launch: a hold buffer on SI or a closer clock leaf
   * - 3
     - ``ntc_location[2]``
     - ``u_live.port_size_m1[1]$_DFF_P_``
     - input port
     - 4
     - 176.1
     - 217.8
     - 7.9
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 4
     - ``ntc_slot[12]``
     - ``u_live.port_slot[12]$_DFF_P_``
     - input port
     - 4
     - 176.1
     - 215.2
     - 8.8
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 5
     - ``dram_rd_rsp_data[44]``
     - ``u_dram.rsp_data_q[44]$_DFF_P_``
     - input port
     - 3
     - 176.1
     - 200.7
     - 9.3
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 6
     - ``ntc_slot[9]``
     - ``u_live.port_slot[9]$_DFF_P_``
     - input port
     - 5
     - 176.1
     - 215.9
     - 9.4
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 7
     - ``ntc_location[20]``
     - ``u_live.port_loc[20]$_DFF_P_``
     - input port
     - 4
     - 176.1
     - 217.7
     - 9.8
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 8
     - ``ntc_location[21]``
     - ``u_live.port_seg[2]$_DFF_P_``
     - input port
     - 4
     - 176.1
     - 217.8
     - 10.1
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 9
     - ``ntc_location[21]``
     - ``u_live.port_loc[21]$_DFF_P_``
     - input port
     - 4
     - 176.1
     - 217.7
     - 10.2
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
   * - 10
     - ``ntc_location[4]``
     - ``u_live.port_loc[4]$_DFF_P_``
     - input port
     - 5
     - 176.1
     - 218.0
     - 10.2
     - shift
     - minimum port budget of 0 ps: a hold buffer beside the pin
