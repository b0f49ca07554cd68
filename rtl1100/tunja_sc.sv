// Top level of the Tunja-SC segment cleaner slice.
module tunja_sc #(
  parameter int SWAP_ENTRIES = 22
) (
  input  logic           clk,
  input  logic           rst_n,

  // DRAM READ
  output logic           dram_rd_req_valid,
  input  logic           dram_rd_req_ready,
  output logic [31:0]    dram_rd_req_addr,
  input  logic           dram_rd_rsp_valid,
  input  logic [511:0]   dram_rd_rsp_data,

  // DRAM WRITE
  output logic           dram_wr_req_valid,
  input  logic           dram_wr_req_ready,
  output logic [31:0]    dram_wr_req_addr,
  output logic [511:0]   dram_wr_req_data,
  output logic [63:0]    dram_wr_req_strb,

  // TRANSLATION SIDE
  output logic           cas_req_valid,
  input  logic           cas_req_ready,
  output logic [4:0]     cas_req_tag,
  output logic [30:0]    cas_req_line,
  output logic [31:0]    cas_req_expected,
  output logic [31:0]    cas_req_new,
  output logic [13:0]    cas_req_slot,
  input  logic           cas_rsp_valid,
  input  logic [4:0]     cas_rsp_tag,
  input  logic           cas_rsp_pass,
  input  logic           ntc_valid,
  input  logic [30:0]    ntc_line,
  input  logic [31:0]    ntc_location,
  input  logic [13:0]    ntc_slot,

  // AXI4-LITE
  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [11:0]    s_axil_araddr,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic           irq,
  output logic           clk_axi_phase,

  // SCAN
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  import sc_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_rank;
  logic clk_vict;
  logic clk_extr;
  logic clk_hot;
  logic clk_cold;
  logic clk_swap;
  logic clk_wr;
  logic clk_axi;
  logic clk_regs;
  logic clk_config;
  logic rst;
  logic rst_axi;
  logic axi_edge;
  logic axi_open;
  logic quiet;
  logic en_rank;
  logic en_vict;
  logic en_extr;
  logic en_hot;
  logic en_cold;
  logic en_swap;
  logic en_wr;
  logic en_regs;

  // CONFIGURATION
  logic                cfg_enable;
  logic [3:0]          cfg_max_bucket;
  logic [ADDR_W-1:0]   cfg_data_base;
  logic [ADDR_W-1:0]   cfg_rmap_base;
  logic [EPOCH_W-1:0]  cfg_cold_age;
  logic [15:0]         cfg_drain;
  logic [15:0]         cfg_flush_wait;

  // TABLE COMMANDS
  logic                cmd_valid;
  logic                cmd_ready;
  logic [2:0]          cmd_op;
  logic                cmd_add;
  logic [SEG_W-1:0]    cmd_seg;
  logic [ENTRY_W-1:0]  cmd_data;
  logic                tbl_rd_valid;
  logic [ENTRY_W-1:0]  tbl_rd_data;
  logic                init_busy;
  logic                table_closed;
  logic                epoch_advance;
  logic                epoch_ready;

  // RANKER
  logic                rank_valid;
  logic                rank_ready;
  logic                rank_kind;
  logic [SEG_W-1:0]    rank_seg;
  logic [3:0]          rank_bucket;
  logic                rank_rsp_valid;
  logic [ENTRY_W-1:0]  rank_rsp_entry;
  logic                rank_rsp_nominated;
  logic [EPOCH_W-1:0]  cur_epoch;
  logic [BUCKETS*HIST_W-1:0] hist;
  logic                slot_free;
  logic                slot_swept;
  logic                rank_busy;

  // VICTIMS
  logic                vict_valid;
  logic                vict_ready;
  logic [VSLOT_W-1:0]  vict_slot;
  logic [SEG_W-1:0]    vict_seg;
  logic                vict_cold;
  logic [LCOUNT_W-1:0] vict_lines;
  logic                map_done_valid;
  logic [VSLOT_W-1:0]  map_done_slot;
  logic                line_add_valid;
  logic [VSLOT_W-1:0]  line_add_slot;
  logic                line_done_valid;
  logic [VSLOT_W-1:0]  line_done_slot;
  logic                rel_valid;
  logic                rel_ready;
  logic [SEG_W-1:0]    rel_seg;
  logic [3:0]          victims_active;
  logic                sweep_busy;

  // BITMAP PORT
  logic                bm_rd_valid;
  logic                bm_rd_ready;
  logic [VSLOT_W-1:0]  bm_rd_slot;
  logic [7:0]          bm_rd_word;
  logic                bm_rsp_valid;
  logic [63:0]         bm_rsp_data;
  logic                bm_clr_valid;
  logic [VSLOT_W-1:0]  bm_clr_slot;
  logic [7:0]          bm_clr_word;
  logic [5:0]          bm_clr_bit;

  // NOTICE COMPARE
  logic                cmp_valid;
  logic [LOC_W-1:0]    cmp_loc;

  // DRAM READS
  logic                rd_valid;
  logic                rd_ready;
  logic [ADDR_W-1:0]   rd_addr;
  logic                rsp_valid;
  logic [BEAT_W-1:0]   rsp_data;

  // BEATS AND LINES TO THE PACKERS
  logic                beat_valid;
  logic [BEAT_W-1:0]   beat_data;
  logic [3:0]          beat_mask_hot;
  logic [3:0]          beat_mask_cold;
  logic                ln_valid_hot;
  logic                ln_valid_cold;
  logic                ln_ready_hot;
  logic                ln_ready_cold;
  logic [LINE_W-1:0]   ln_line;
  logic [LOC_W-1:0]    ln_old_loc;
  logic [VSLOT_W-1:0]  ln_vslot;
  logic [2:0]          credit_hot;
  logic [2:0]          credit_cold;

  // DESTINATIONS
  logic                free_req_hot;
  logic                free_req_cold;
  logic                free_gnt_hot;
  logic                free_gnt_cold;
  logic [SEG_W-1:0]    free_seg;
  logic                tb_valid_hot;
  logic                tb_valid_cold;
  logic                tb_ready_hot;
  logic                tb_ready_cold;
  logic                tb_op_hot;
  logic                tb_op_cold;
  logic [SEG_W-1:0]    tb_seg_hot;
  logic [SEG_W-1:0]    tb_seg_cold;
  logic [GCOUNT_W-1:0] tb_gran_hot;
  logic [GCOUNT_W-1:0] tb_gran_cold;
  logic [LCOUNT_W-1:0] tb_lines_hot;
  logic [LCOUNT_W-1:0] tb_lines_cold;

  // DRAM WRITES: hot, cold, swap corrections
  logic [2:0]          wr_valid;
  logic [2:0]          wr_ready;
  logic [ADDR_W-1:0]   wr_addr [3];
  logic [BEAT_W-1:0]   wr_data [3];
  logic [STRB_W-1:0]   wr_strb [3];
  logic [2:0]          wr_done;

  // SWAPS
  logic                sw_valid_hot;
  logic                sw_valid_cold;
  logic                sw_ready_hot;
  logic                sw_ready_cold;
  logic [LINE_W-1:0]   sw_line_hot;
  logic [LINE_W-1:0]   sw_line_cold;
  logic [LOC_W-1:0]    sw_old_hot;
  logic [LOC_W-1:0]    sw_old_cold;
  logic [LOC_W-1:0]    sw_new_hot;
  logic [LOC_W-1:0]    sw_new_cold;
  logic [SLOT_W-1:0]   sw_slot_hot;
  logic [SLOT_W-1:0]   sw_slot_cold;
  logic [VSLOT_W-1:0]  sw_vslot_hot;
  logic [VSLOT_W-1:0]  sw_vslot_cold;
  logic                sw_dest_hot;
  logic                sw_dest_cold;
  logic                res_valid_hot;
  logic                res_valid_cold;
  logic                res_dest;
  logic                res_pass;
  logic [1:0]          res_size_m1;

  // ACTIVITY AND EVENTS
  logic                extr_busy;
  logic                hot_busy;
  logic                cold_busy;
  logic                swap_busy;
  logic                rd_busy;
  logic                wr_busy;
  logic                vict_busy;
  logic                ev_notice;
  logic                ev_notice_drop;
  logic                drop_valid;
  logic                drop_cause;
  logic                drop_late;
  logic [LOC_W-1:0]    drop_loc;
  logic [SLOT_W-1:0]   drop_slot;
  logic                ev_line_moved;
  logic                ev_cas_fail;
  logic                ev_line_dead;
  logic                ev_victim_rel;
  logic [1:0]          ev_rsp_discard;
  logic                ev_rd_discard;
  logic                ev_cas_discard;
  logic                ev_closed_hot;
  logic                ev_closed_cold;

  // CLOCK ENABLES
  // Every enable is built from register outputs, so each unit gets its edge in the
  // cycle in which one of its inputs first carries work.
  assign en_rank = rank_busy | epoch_advance | table_closed | slot_swept;
  assign en_vict = vict_busy;
  assign en_extr = extr_busy | rd_busy | vict_valid | quiet;
  assign en_hot  = hot_busy | beat_valid | ln_valid_hot | res_valid_hot;
  assign en_cold = cold_busy | beat_valid | ln_valid_cold | res_valid_cold;
  assign en_swap = swap_busy | sw_valid_hot | sw_valid_cold | quiet;
  assign en_wr   = wr_busy | (|wr_valid);

  assign ev_rsp_discard = {ev_rd_discard & ev_cas_discard, ev_rd_discard ^ ev_cas_discard};

  // Scan chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = '0;

  sc_clocks u_clocks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .en_rank       (en_rank),
    .en_vict       (en_vict),
    .en_extr       (en_extr),
    .en_hot        (en_hot),
    .en_cold       (en_cold),
    .en_swap       (en_swap),
    .en_wr         (en_wr),
    .en_regs       (en_regs),
    .axi_open      (axi_open),
    .clk_core      (clk_core),
    .clk_rank      (clk_rank),
    .clk_vict      (clk_vict),
    .clk_extr      (clk_extr),
    .clk_hot       (clk_hot),
    .clk_cold      (clk_cold),
    .clk_swap      (clk_swap),
    .clk_wr        (clk_wr),
    .clk_axi       (clk_axi),
    .clk_regs      (clk_regs),
    .clk_config    (clk_config),
    .rst           (rst),
    .rst_axi       (rst_axi),
    .axi_edge      (axi_edge),
    .quiet         (quiet),
    .clk_axi_phase (clk_axi_phase)
  );

  sc_regfile u_regs (
    .clk_axi        (clk_axi),
    .clk_regs       (clk_regs),
    .clk            (clk_core),
    .clk_config     (clk_config),
    .rst_axi        (rst_axi),
    .rst            (rst),
    .rst_n          (rst_n),
    .axi_edge       (axi_edge),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .axi_open       (axi_open),
    .en_regs        (en_regs),
    .cfg_enable     (cfg_enable),
    .cfg_max_bucket (cfg_max_bucket),
    .cfg_data_base  (cfg_data_base),
    .cfg_rmap_base  (cfg_rmap_base),
    .cfg_cold_age   (cfg_cold_age),
    .cfg_drain      (cfg_drain),
    .cfg_flush_wait (cfg_flush_wait),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_add        (cmd_add),
    .cmd_seg        (cmd_seg),
    .cmd_data       (cmd_data),
    .tbl_rd_valid   (tbl_rd_valid),
    .tbl_rd_data    (tbl_rd_data),
    .epoch_advance  (epoch_advance),
    .epoch_ready    (epoch_ready),
    .free_req_hot   (free_req_hot),
    .free_req_cold  (free_req_cold),
    .free_gnt_hot   (free_gnt_hot),
    .free_gnt_cold  (free_gnt_cold),
    .free_seg       (free_seg),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_seg        (rel_seg),
    .init_busy      (init_busy),
    .sweep_busy     (sweep_busy),
    .quiet          (quiet),
    .victims_active (victims_active),
    .cur_epoch      (cur_epoch),
    .hist           (hist),
    .ev_notice      (ev_notice),
    .ev_notice_drop (ev_notice_drop),
    .ev_line_moved  (ev_line_moved),
    .ev_cas_fail    (ev_cas_fail),
    .ev_line_dead   (ev_line_dead),
    .ev_victim_rel  (ev_victim_rel),
    .ev_rsp_discard (ev_rsp_discard),
    .ev_dest_closed ({ev_closed_cold, ev_closed_hot}),
    .drop_valid     (drop_valid),
    .drop_cause     (drop_cause),
    .drop_late      (drop_late),
    .drop_loc       (drop_loc),
    .drop_slot      (drop_slot)
  );

  sc_liveness u_live (
    .clk_core           (clk_core),
    .clk_vict           (clk_vict),
    .rst                (rst),
    .ntc_valid          (ntc_valid),
    .ntc_line           (ntc_line),
    .ntc_location       (ntc_location),
    .ntc_slot           (ntc_slot),
    .cmp_valid          (cmp_valid),
    .cmp_loc            (cmp_loc),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_add            (cmd_add),
    .cmd_seg            (cmd_seg),
    .cmd_data           (cmd_data),
    .tbl_rd_valid       (tbl_rd_valid),
    .tbl_rd_data        (tbl_rd_data),
    .init_busy          (init_busy),
    .table_closed       (table_closed),
    .cur_epoch          (cur_epoch),
    .cfg_cold_age       (cfg_cold_age),
    .cfg_drain          (cfg_drain),
    .rank_valid         (rank_valid),
    .rank_ready         (rank_ready),
    .rank_kind          (rank_kind),
    .rank_seg           (rank_seg),
    .rank_bucket        (rank_bucket),
    .rank_rsp_valid     (rank_rsp_valid),
    .rank_rsp_entry     (rank_rsp_entry),
    .rank_rsp_nominated (rank_rsp_nominated),
    .slot_free          (slot_free),
    .slot_swept         (slot_swept),
    .vict_valid         (vict_valid),
    .vict_ready         (vict_ready),
    .vict_slot          (vict_slot),
    .vict_seg           (vict_seg),
    .vict_cold          (vict_cold),
    .vict_lines         (vict_lines),
    .map_done_valid     (map_done_valid),
    .map_done_slot      (map_done_slot),
    .line_add_valid     (line_add_valid),
    .line_add_slot      (line_add_slot),
    .line_done_valid    (line_done_valid),
    .line_done_slot     (line_done_slot),
    .bm_rd_valid        (bm_rd_valid),
    .bm_rd_ready        (bm_rd_ready),
    .bm_rd_slot         (bm_rd_slot),
    .bm_rd_word         (bm_rd_word),
    .bm_rsp_valid       (bm_rsp_valid),
    .bm_rsp_data        (bm_rsp_data),
    .bm_clr_valid       (bm_clr_valid),
    .bm_clr_slot        (bm_clr_slot),
    .bm_clr_word        (bm_clr_word),
    .bm_clr_bit         (bm_clr_bit),
    .tb_valid           ({tb_valid_cold, tb_valid_hot}),
    .tb_ready           ({tb_ready_cold, tb_ready_hot}),
    .tb_op              ({tb_op_cold, tb_op_hot}),
    .tb_seg             ({tb_seg_cold, tb_seg_hot}),
    .tb_gran            ({tb_gran_cold, tb_gran_hot}),
    .tb_lines           ({tb_lines_cold, tb_lines_hot}),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_seg            (rel_seg),
    .victims_active     (victims_active),
    .sweep_busy         (sweep_busy),
    .vict_busy          (vict_busy),
    .ev_notice          (ev_notice),
    .ev_notice_drop     (ev_notice_drop),
    .ev_victim_rel      (ev_victim_rel),
    .drop_valid         (drop_valid),
    .drop_cause         (drop_cause),
    .drop_late          (drop_late),
    .drop_loc           (drop_loc),
    .drop_slot          (drop_slot)
  );

  sc_ranker u_rank (
    .clk                (clk_rank),
    .rst                (rst),
    .cfg_enable         (cfg_enable),
    .cfg_max_bucket     (cfg_max_bucket),
    .epoch_advance      (epoch_advance),
    .epoch_ready        (epoch_ready),
    .table_closed       (table_closed),
    .slot_swept         (slot_swept),
    .slot_free          (slot_free),
    .rank_valid         (rank_valid),
    .rank_ready         (rank_ready),
    .rank_kind          (rank_kind),
    .rank_seg           (rank_seg),
    .rank_bucket        (rank_bucket),
    .rank_rsp_valid     (rank_rsp_valid),
    .rank_rsp_entry     (rank_rsp_entry),
    .rank_rsp_nominated (rank_rsp_nominated),
    .cur_epoch          (cur_epoch),
    .hist               (hist),
    .busy               (rank_busy)
  );

  sc_extractor u_extr (
    .clk            (clk_extr),
    .rst            (rst),
    .cfg_data_base  (cfg_data_base),
    .cfg_rmap_base  (cfg_rmap_base),
    .vict_valid     (vict_valid),
    .vict_ready     (vict_ready),
    .vict_slot      (vict_slot),
    .vict_seg       (vict_seg),
    .vict_cold      (vict_cold),
    .vict_lines     (vict_lines),
    .map_done_valid (map_done_valid),
    .map_done_slot  (map_done_slot),
    .line_add_valid (line_add_valid),
    .line_add_slot  (line_add_slot),
    .ev_line_dead   (ev_line_dead),
    .bm_rd_valid    (bm_rd_valid),
    .bm_rd_ready    (bm_rd_ready),
    .bm_rd_slot     (bm_rd_slot),
    .bm_rd_word     (bm_rd_word),
    .bm_rsp_valid   (bm_rsp_valid),
    .bm_rsp_data    (bm_rsp_data),
    .bm_clr_valid   (bm_clr_valid),
    .bm_clr_slot    (bm_clr_slot),
    .bm_clr_word    (bm_clr_word),
    .bm_clr_bit     (bm_clr_bit),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_addr        (rd_addr),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_mask_hot  (beat_mask_hot),
    .beat_mask_cold (beat_mask_cold),
    .ln_valid_hot   (ln_valid_hot),
    .ln_valid_cold  (ln_valid_cold),
    .ln_ready_hot   (ln_ready_hot),
    .ln_ready_cold  (ln_ready_cold),
    .ln_line        (ln_line),
    .ln_old_loc     (ln_old_loc),
    .ln_vslot       (ln_vslot),
    .credit_hot     (credit_hot),
    .credit_cold    (credit_cold),
    .busy           (extr_busy)
  );

  sc_packer #(.COLD(1'b0)) u_pack_hot (
    .clk            (clk_hot),
    .rst            (rst),
    .cfg_data_base  (cfg_data_base),
    .cfg_rmap_base  (cfg_rmap_base),
    .cfg_flush_wait (cfg_flush_wait),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask_hot),
    .ln_valid       (ln_valid_hot),
    .ln_ready       (ln_ready_hot),
    .ln_line        (ln_line),
    .ln_old_loc     (ln_old_loc),
    .ln_vslot       (ln_vslot),
    .credit         (credit_hot),
    .free_req       (free_req_hot),
    .free_gnt       (free_gnt_hot),
    .free_seg       (free_seg),
    .tb_valid       (tb_valid_hot),
    .tb_ready       (tb_ready_hot),
    .tb_op          (tb_op_hot),
    .tb_seg         (tb_seg_hot),
    .tb_gran        (tb_gran_hot),
    .tb_lines       (tb_lines_hot),
    .wr_valid       (wr_valid[0]),
    .wr_ready       (wr_ready[0]),
    .wr_addr        (wr_addr[0]),
    .wr_data        (wr_data[0]),
    .wr_strb        (wr_strb[0]),
    .wr_done        (wr_done[0]),
    .sw_valid       (sw_valid_hot),
    .sw_ready       (sw_ready_hot),
    .sw_line        (sw_line_hot),
    .sw_old_loc     (sw_old_hot),
    .sw_new_loc     (sw_new_hot),
    .sw_slot        (sw_slot_hot),
    .sw_vslot       (sw_vslot_hot),
    .sw_dest        (sw_dest_hot),
    .res_valid      (res_valid_hot),
    .res_dest       (res_dest),
    .res_pass       (res_pass),
    .res_size_m1    (res_size_m1),
    .ev_dest_closed (ev_closed_hot),
    .busy           (hot_busy)
  );

  sc_packer #(.COLD(1'b1)) u_pack_cold (
    .clk            (clk_cold),
    .rst            (rst),
    .cfg_data_base  (cfg_data_base),
    .cfg_rmap_base  (cfg_rmap_base),
    .cfg_flush_wait (cfg_flush_wait),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask_cold),
    .ln_valid       (ln_valid_cold),
    .ln_ready       (ln_ready_cold),
    .ln_line        (ln_line),
    .ln_old_loc     (ln_old_loc),
    .ln_vslot       (ln_vslot),
    .credit         (credit_cold),
    .free_req       (free_req_cold),
    .free_gnt       (free_gnt_cold),
    .free_seg       (free_seg),
    .tb_valid       (tb_valid_cold),
    .tb_ready       (tb_ready_cold),
    .tb_op          (tb_op_cold),
    .tb_seg         (tb_seg_cold),
    .tb_gran        (tb_gran_cold),
    .tb_lines       (tb_lines_cold),
    .wr_valid       (wr_valid[1]),
    .wr_ready       (wr_ready[1]),
    .wr_addr        (wr_addr[1]),
    .wr_data        (wr_data[1]),
    .wr_strb        (wr_strb[1]),
    .wr_done        (wr_done[1]),
    .sw_valid       (sw_valid_cold),
    .sw_ready       (sw_ready_cold),
    .sw_line        (sw_line_cold),
    .sw_old_loc     (sw_old_cold),
    .sw_new_loc     (sw_new_cold),
    .sw_slot        (sw_slot_cold),
    .sw_vslot       (sw_vslot_cold),
    .sw_dest        (sw_dest_cold),
    .res_valid      (res_valid_cold),
    .res_dest       (res_dest),
    .res_pass       (res_pass),
    .res_size_m1    (res_size_m1),
    .ev_dest_closed (ev_closed_cold),
    .busy           (cold_busy)
  );

  sc_swap_tracker #(.ENTRIES(SWAP_ENTRIES)) u_swap (
    .clk              (clk_swap),
    .rst              (rst),
    .quiet            (quiet),
    .cfg_rmap_base    (cfg_rmap_base),
    .sw_valid         ({sw_valid_cold, sw_valid_hot}),
    .sw_ready         ({sw_ready_cold, sw_ready_hot}),
    .sw_line          ({sw_line_cold, sw_line_hot}),
    .sw_old_loc       ({sw_old_cold, sw_old_hot}),
    .sw_new_loc       ({sw_new_cold, sw_new_hot}),
    .sw_slot          ({sw_slot_cold, sw_slot_hot}),
    .sw_vslot         ({sw_vslot_cold, sw_vslot_hot}),
    .sw_dest          ({sw_dest_cold, sw_dest_hot}),
    .cas_req_valid    (cas_req_valid),
    .cas_req_ready    (cas_req_ready),
    .cas_req_tag      (cas_req_tag),
    .cas_req_line     (cas_req_line),
    .cas_req_expected (cas_req_expected),
    .cas_req_new      (cas_req_new),
    .cas_req_slot     (cas_req_slot),
    .cas_rsp_valid    (cas_rsp_valid),
    .cas_rsp_tag      (cas_rsp_tag),
    .cas_rsp_pass     (cas_rsp_pass),
    .cmp_valid        (cmp_valid),
    .cmp_loc          (cmp_loc),
    .res_valid        ({res_valid_cold, res_valid_hot}),
    .res_dest         (res_dest),
    .res_pass         (res_pass),
    .res_size_m1      (res_size_m1),
    .line_done_valid  (line_done_valid),
    .line_done_slot   (line_done_slot),
    .wr_valid         (wr_valid[2]),
    .wr_ready         (wr_ready[2]),
    .wr_addr          (wr_addr[2]),
    .wr_data          (wr_data[2]),
    .wr_strb          (wr_strb[2]),
    .ev_line_moved    (ev_line_moved),
    .ev_cas_fail      (ev_cas_fail),
    .ev_cas_discard   (ev_cas_discard),
    .busy             (swap_busy)
  );

  sc_dram_port u_dram (
    .clk_rd            (clk_extr),
    .clk_wr            (clk_wr),
    .rst               (rst),
    .quiet             (quiet),
    .dram_rd_req_valid (dram_rd_req_valid),
    .dram_rd_req_ready (dram_rd_req_ready),
    .dram_rd_req_addr  (dram_rd_req_addr),
    .dram_rd_rsp_valid (dram_rd_rsp_valid),
    .dram_rd_rsp_data  (dram_rd_rsp_data),
    .dram_wr_req_valid (dram_wr_req_valid),
    .dram_wr_req_ready (dram_wr_req_ready),
    .dram_wr_req_addr  (dram_wr_req_addr),
    .dram_wr_req_data  (dram_wr_req_data),
    .dram_wr_req_strb  (dram_wr_req_strb),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_addr           (rd_addr),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_strb           (wr_strb),
    .wr_done           (wr_done),
    .ev_rd_discard     (ev_rd_discard),
    .rd_busy           (rd_busy),
    .wr_busy           (wr_busy)
  );

endmodule
