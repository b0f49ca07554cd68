// Notice port and compare, utilization bank pipelines, victim slots and their bitmaps.
module sc_liveness
  import sc_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             clk_vict,
  input  logic                             rst,

  // NOTICES
  input  logic                             ntc_valid,
  input  logic [LINE_W-1:0]                ntc_line,
  input  logic [LOC_W-1:0]                 ntc_location,
  input  logic [SLOT_W-1:0]                ntc_slot,
  output logic                             cmp_valid,
  output logic [LOC_W-1:0]                 cmp_loc,

  // TABLE COMMANDS
  input  logic                             cmd_valid,
  output logic                             cmd_ready,
  input  logic [2:0]                       cmd_op,
  input  logic                             cmd_add,
  input  logic [SEG_W-1:0]                 cmd_seg,
  input  logic [ENTRY_W-1:0]               cmd_data,
  output logic                             tbl_rd_valid,
  output logic [ENTRY_W-1:0]               tbl_rd_data,
  output logic                             init_busy,
  output logic                             table_closed,
  input  logic [EPOCH_W-1:0]               cur_epoch,
  input  logic [EPOCH_W-1:0]               cfg_cold_age,
  input  logic [15:0]                      cfg_drain,

  // RANKER
  input  logic                             rank_valid,
  output logic                             rank_ready,
  input  logic                             rank_kind,
  input  logic [SEG_W-1:0]                 rank_seg,
  input  logic [3:0]                       rank_bucket,
  output logic                             rank_rsp_valid,
  output logic [ENTRY_W-1:0]               rank_rsp_entry,
  output logic                             rank_rsp_nominated,
  output logic                             slot_free,
  output logic                             slot_swept,

  // VICTIMS
  output logic                             vict_valid,
  input  logic                             vict_ready,
  output logic [VSLOT_W-1:0]               vict_slot,
  output logic [SEG_W-1:0]                 vict_seg,
  output logic                             vict_cold,
  output logic [LCOUNT_W-1:0]              vict_lines,
  input  logic                             map_done_valid,
  input  logic [VSLOT_W-1:0]               map_done_slot,
  input  logic                             line_add_valid,
  input  logic [VSLOT_W-1:0]               line_add_slot,
  input  logic                             line_done_valid,
  input  logic [VSLOT_W-1:0]               line_done_slot,

  // BITMAP PORT
  input  logic                             bm_rd_valid,
  output logic                             bm_rd_ready,
  input  logic [VSLOT_W-1:0]               bm_rd_slot,
  input  logic [7:0]                       bm_rd_word,
  output logic                             bm_rsp_valid,
  output logic [63:0]                      bm_rsp_data,
  output logic                             bm_clr_valid,
  output logic [VSLOT_W-1:0]               bm_clr_slot,
  output logic [7:0]                       bm_clr_word,
  output logic [5:0]                       bm_clr_bit,

  // DESTINATIONS (bit 0 hot, bit 1 cold)
  input  logic [1:0]                       tb_valid,
  output logic [1:0]                       tb_ready,
  input  logic [1:0]                       tb_op,
  input  logic [1:0][SEG_W-1:0]            tb_seg,
  input  logic [1:0][GCOUNT_W-1:0]         tb_gran,
  input  logic [1:0][LCOUNT_W-1:0]         tb_lines,

  // RELEASES
  output logic                             rel_valid,
  input  logic                             rel_ready,
  output logic [SEG_W-1:0]                 rel_seg,

  // STATUS AND EVENTS
  output logic [3:0]                       victims_active,
  output logic                             sweep_busy,
  output logic                             vict_busy,
  output logic                             ev_notice,
  output logic                             ev_notice_drop,
  output logic                             ev_victim_rel,

  // DROPPED NOTICES
  output logic                             drop_valid,
  output logic                             drop_cause,
  output logic                             drop_late,
  output logic [LOC_W-1:0]                 drop_loc,
  output logic [SLOT_W-1:0]                drop_slot
);

  localparam int BANKS   = 4;
  localparam int ROW_W   = SEG_W - 2;
  localparam int SOURCES = 5;  // command, ranker, hot, cold, release
  localparam int SRC_CMD  = 0;
  localparam int SRC_RANK = 1;
  localparam int SRC_HOT  = 2;
  localparam int SRC_COLD = 3;
  localparam int SRC_FREE = 4;

  localparam logic [EPOCH_W-1:0] CLAMP_AGE = EPOCH_W'(EPOCH_CLAMP);

  typedef enum logic [2:0] {
    REL_IDLE,
    REL_DRAIN,
    REL_FREE,
    REL_PUSH,
    REL_SWEEP
  } rel_state_t;

  // One source of a read-modify-write in a bank's write cycle.
  typedef struct packed {
    logic               keep_counts;  // add the operand to the counts read
    logic               keep_epoch;
    logic               keep_state;
    logic               write;        // always written
    logic               scan;         // write only a clamped epoch
    logic               nominate;     // write only a taken victim
    logic               close;
    logic [ENTRY_W-1:0] operand;
  } op_t;

  // Round robin: the lowest request above the last grant, else the lowest request.
  function automatic logic [SOURCES-1:0] rr_grant(input logic [SOURCES-1:0] request, input logic [SOURCES-1:0] last);
    logic [SOURCES-1:0] above;
    logic [SOURCES-1:0] upper;
    above = ~(last | (last - SOURCES'(1)));
    upper = request & above;
    if (upper != '0)
      return upper & (~upper + SOURCES'(1));
    return request & (~request + SOURCES'(1));
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = VSLOTS - 1; i >= 0; i--) begin
      if (onehot[i])
        index = 3'(i);
    end
    return index;
  endfunction

  function automatic logic [7:0] lowest8(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] mask);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < VSLOTS; i++)
      total = total + 4'(mask[i]);
    return total;
  endfunction

  // ===================================================================================
  // NOTICE PORT
  // ===================================================================================

  logic                port_valid;
  logic [LOC_W-1:0]    port_loc;
  logic [SEG_W-1:0]    port_seg;
  logic [1:0]          port_size_m1;
  logic [SLOT_W-1:0]   port_slot;
  logic                port_take;
  logic                port_close;

  logic                n1_valid;
  logic [LOC_W-1:0]    n1_loc;
  logic [SEG_W-1:0]    n1_seg;
  logic [SLOT_W-1:0]   n1_slot;
  logic [1:0]          n1_size_m1;
  logic [VSLOTS-1:0]   n1_match;
  logic [VSLOTS-1:0]   n1_hit;
  logic [ROW_W-1:0]    n1_row;
  logic [GCOUNT_W-1:0] n1_gran_delta;
  logic [LCOUNT_W-1:0] n1_lines_delta;

  logic [VSLOTS-1:0]   n2_hit;
  logic [SLOT_W-1:0]   n2_slot;
  logic [VSLOTS-1:0]   n3_hit;
  logic [7:0]          n3_word;
  logic [63:0]         n3_mask;

  logic [BANKS-1:0]    overflow;
  logic                drop_carry;
  logic                close_q;

  // The port register has no reset, so that a notice in the first cycle after reset is
  // taken. Everything behind it is reset and gated with its valid.
  always_ff @(posedge clk_core) begin
    port_valid <= ntc_valid;
    port_loc <= ntc_location;
    port_seg <= loc_segment(ntc_location);
    port_size_m1 <= loc_size_m1(ntc_location);
    port_slot <= ntc_slot;
  end

  assign port_take = port_valid && !n1_valid;
  assign port_close = port_valid && n1_valid;

  always_ff @(posedge clk_core) begin
    if (rst)
      n1_valid <= 1'b0;
    else
      n1_valid <= port_take;
  end

  always_ff @(posedge clk_core) begin
    n1_loc <= port_loc;
    n1_seg <= port_seg;
    n1_slot <= port_slot;
    n1_size_m1 <= port_size_m1;
  end

  assign cmp_valid = n1_valid;
  assign cmp_loc = n1_loc;
  assign ev_notice = n1_valid;

  // A too-close notice and a held notice that finds its buffer full can meet in one
  // cycle; the second drop is reported in the next cycle, which never has one.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ev_notice_drop <= 1'b0;
      drop_carry <= 1'b0;
    end else begin
      ev_notice_drop <= port_close || (overflow != '0) || drop_carry;
      drop_carry <= port_close && (overflow != '0);
    end
  end

  // DROPPED NOTICE RECORD
  // A too-close notice reaches n1 one cycle after its port register, and an INIT drop is
  // decided while n1 holds its notice, so the register file takes both from n1. drop_late
  // marks a record whose flag event comes two cycles later rather than one.
  always_ff @(posedge clk_core) begin
    if (rst)
      close_q <= 1'b0;
    else
      close_q <= port_close;
  end

  assign drop_valid = close_q || (overflow != '0);
  assign drop_cause = overflow != '0;
  assign drop_late = (overflow != '0) || drop_carry;
  assign drop_loc = n1_loc;
  assign drop_slot = n1_slot;

  // Deltas are held negated, so every count update is an addition.
  assign n1_row = n1_seg[SEG_W-1:2];
  assign n1_gran_delta = {{(GCOUNT_W-2){1'b1}}, ~n1_size_m1};
  assign n1_lines_delta = '1;

  // ===================================================================================
  // VICTIM COMPARE AND BITMAP CLEAR
  // ===================================================================================

  logic [VSLOTS-1:0]   slot_used;
  logic [VSLOTS-1:0]   slot_live;
  logic [SEG_W-1:0]    slot_seg [VSLOTS];
  logic [VSLOTS-1:0]   slot_cold;
  logic [LCOUNT_W-1:0] slot_lines [VSLOTS];
  logic [LCOUNT_W-1:0] slot_count [VSLOTS];
  logic [VSLOTS-1:0]   slot_map_done;
  logic [VSLOTS-1:0]   slot_avail;

  logic [VSLOTS-1:0]   sweep_mask;
  logic [7:0]          sweep_row;
  logic                sweep_run;

  logic [VSLOTS-1:0]   bm_ce;
  logic [VSLOTS-1:0]   bm_we;
  logic [7:0]          bm_addr [VSLOTS];
  logic [63:0]         bm_wdata [VSLOTS];
  logic [63:0]         bm_rdata [VSLOTS];
  logic [VSLOTS-1:0]   bm_ext_read;
  logic [VSLOTS-1:0]   bm_rsp_select;
  logic                bm_take;

  // A segment is live in one slot unless software wrote a victim entry back to CLOSED
  // and it was taken again; only the lowest slot is cleared then, so every clear has its
  // pulse.
  always_comb begin
    for (int v = 0; v < VSLOTS; v++)
      n1_match[v] = slot_live[v] && slot_seg[v] == n1_seg;
    n1_hit = lowest8(n1_match);
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      n2_hit <= '0;
      n3_hit <= '0;
      bm_clr_valid <= 1'b0;
    end else begin
      n2_hit <= n1_valid ? n1_hit : '0;
      n3_hit <= n2_hit;
      bm_clr_valid <= n2_hit != '0;
    end
  end

  always_ff @(posedge clk_core) begin
    n2_slot <= n1_slot;
    n3_word <= n2_slot[13:6];
    n3_mask <= 64'd1 << n2_slot[5:0];
    bm_clr_slot <= encode8(n2_hit);
    bm_clr_word <= n2_slot[13:6];
    bm_clr_bit <= n2_slot[5:0];
  end

  // Bitmap port. A notice reads its word in cycle 2 and writes it in cycle 3; the
  // extractor is held off those two cycles, and a sweep never meets a notice because
  // the compare is off three cycles before the sweep starts.
  assign bm_rd_ready = !rst && vict_busy && !n2_hit[bm_rd_slot] && !n3_hit[bm_rd_slot]
                       && !sweep_mask[bm_rd_slot];
  assign bm_take = bm_rd_valid && bm_rd_ready;

  always_comb begin
    for (int v = 0; v < VSLOTS; v++) begin
      bm_ext_read[v] = bm_take && bm_rd_slot == 3'(v);
      bm_ce[v] = sweep_mask[v] || n2_hit[v] || n3_hit[v] || bm_ext_read[v];
      bm_we[v] = sweep_mask[v] || n3_hit[v];
      if (sweep_mask[v])
        bm_addr[v] = sweep_row;
      else if (n2_hit[v])
        bm_addr[v] = n2_slot[13:6];
      else if (n3_hit[v])
        bm_addr[v] = n3_word;
      else
        bm_addr[v] = bm_rd_word;
      bm_wdata[v] = (bm_rdata[v] & ~n3_mask) | {64{sweep_mask[v]}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst)
      bm_rsp_valid <= 1'b0;
    else
      bm_rsp_valid <= bm_take;
  end

  always_ff @(posedge clk_core) begin
    if (rst)
      bm_rsp_select <= '0;
    else if (bm_take)
      bm_rsp_select <= bm_ext_read;
  end

  always_comb begin
    bm_rsp_data = '0;
    for (int v = 0; v < VSLOTS; v++)
      bm_rsp_data = bm_rsp_data | (bm_rdata[v] & {64{bm_rsp_select[v]}});
  end

  sc_sram_256x64 u_bitmap0 (
    .clk   (clk_vict),
    .ce    (bm_ce[0]),
    .we    (bm_we[0]),
    .addr  (bm_addr[0]),
    .wdata (bm_wdata[0]),
    .rdata (bm_rdata[0])
  );

  sc_sram_256x64 u_bitmap1 (
    .clk   (clk_vict),
    .ce    (bm_ce[1]),
    .we    (bm_we[1]),
    .addr  (bm_addr[1]),
    .wdata (bm_wdata[1]),
    .rdata (bm_rdata[1])
  );

  sc_sram_256x64 u_bitmap2 (
    .clk   (clk_vict),
    .ce    (bm_ce[2]),
    .we    (bm_we[2]),
    .addr  (bm_addr[2]),
    .wdata (bm_wdata[2]),
    .rdata (bm_rdata[2])
  );

  sc_sram_256x64 u_bitmap3 (
    .clk   (clk_vict),
    .ce    (bm_ce[3]),
    .we    (bm_we[3]),
    .addr  (bm_addr[3]),
    .wdata (bm_wdata[3]),
    .rdata (bm_rdata[3])
  );

  sc_sram_256x64 u_bitmap4 (
    .clk   (clk_vict),
    .ce    (bm_ce[4]),
    .we    (bm_we[4]),
    .addr  (bm_addr[4]),
    .wdata (bm_wdata[4]),
    .rdata (bm_rdata[4])
  );

  sc_sram_256x64 u_bitmap5 (
    .clk   (clk_vict),
    .ce    (bm_ce[5]),
    .we    (bm_we[5]),
    .addr  (bm_addr[5]),
    .wdata (bm_wdata[5]),
    .rdata (bm_rdata[5])
  );

  sc_sram_256x64 u_bitmap6 (
    .clk   (clk_vict),
    .ce    (bm_ce[6]),
    .we    (bm_we[6]),
    .addr  (bm_addr[6]),
    .wdata (bm_wdata[6]),
    .rdata (bm_rdata[6])
  );

  sc_sram_256x64 u_bitmap7 (
    .clk   (clk_vict),
    .ce    (bm_ce[7]),
    .we    (bm_we[7]),
    .addr  (bm_addr[7]),
    .wdata (bm_wdata[7]),
    .rdata (bm_rdata[7])
  );

  // ===================================================================================
  // SOURCES OF BANK OPERATIONS
  // ===================================================================================

  logic                        cmd_init;
  logic                        cmd_table;
  logic                        init_take;
  logic [11:0]                 init_row [BANKS];
  logic [BANKS-1:0]            init_done;

  logic                        free_req;
  logic [SOURCES-1:0]          src_valid;
  logic [SEG_W-1:0]            src_seg [SOURCES];
  op_t                         src_op [SOURCES];
  logic [SOURCES-1:0]          src_grant;

  assign cmd_init = cmd_op == OP_INIT;
  assign cmd_table = cmd_op == OP_OPEN || cmd_op == OP_CLOSE || cmd_op == OP_READ || cmd_op == OP_WRITE;
  assign init_take = cmd_valid && cmd_ready && cmd_init;

  always_comb begin
    src_valid[SRC_CMD] = cmd_valid && cmd_table;
    src_valid[SRC_RANK] = rank_valid;
    src_valid[SRC_HOT] = tb_valid[0];
    src_valid[SRC_COLD] = tb_valid[1];
    src_valid[SRC_FREE] = free_req;

    src_seg[SRC_CMD] = cmd_seg;
    src_seg[SRC_RANK] = rank_seg;
    src_seg[SRC_HOT] = tb_seg[0];
    src_seg[SRC_COLD] = tb_seg[1];
    src_seg[SRC_FREE] = rel_seg;

    // Command
    src_op[SRC_CMD] = '0;
    case (cmd_op)
      OP_OPEN: begin
        src_op[SRC_CMD].keep_epoch = 1'b1;
        src_op[SRC_CMD].write = 1'b1;
        src_op[SRC_CMD].operand = ent_pack(ST_OPEN, '0, '0, '0);
      end
      OP_CLOSE: begin
        src_op[SRC_CMD].keep_counts = 1'b1;
        src_op[SRC_CMD].write = 1'b1;
        src_op[SRC_CMD].close = 1'b1;
        src_op[SRC_CMD].operand = ent_pack(ST_CLOSED, cur_epoch, ent_lines(cmd_data), ent_granules(cmd_data));
      end
      OP_READ: begin
        src_op[SRC_CMD].keep_counts = 1'b1;
        src_op[SRC_CMD].keep_epoch = 1'b1;
        src_op[SRC_CMD].keep_state = 1'b1;
      end
      default: begin
        src_op[SRC_CMD].write = 1'b1;
        src_op[SRC_CMD].operand = cmd_data;
      end
    endcase

    // An ADD comes as a WRITE that keeps the entry's fields and adds the operand's counts;
    // its epoch and state bits are not used.
    if (cmd_add) begin
      src_op[SRC_CMD].keep_counts = 1'b1;
      src_op[SRC_CMD].keep_epoch = 1'b1;
      src_op[SRC_CMD].keep_state = 1'b1;
    end

    // Ranker
    src_op[SRC_RANK] = '0;
    src_op[SRC_RANK].keep_counts = 1'b1;
    src_op[SRC_RANK].keep_epoch = 1'b1;
    src_op[SRC_RANK].keep_state = 1'b1;
    src_op[SRC_RANK].scan = rank_kind == RANK_SCAN;
    src_op[SRC_RANK].nominate = rank_kind == RANK_NOMINATE;

    // Destinations
    for (int k = 0; k < 2; k++) begin
      src_op[SRC_HOT + k] = '0;
      src_op[SRC_HOT + k].write = 1'b1;
      if (tb_op[k]) begin
        src_op[SRC_HOT + k].keep_counts = 1'b1;
        src_op[SRC_HOT + k].close = 1'b1;
        src_op[SRC_HOT + k].operand = ent_pack(ST_CLOSED, cur_epoch, tb_lines[k], tb_gran[k]);
      end else begin
        src_op[SRC_HOT + k].keep_epoch = 1'b1;
        src_op[SRC_HOT + k].operand = ent_pack(ST_OPEN, '0, '0, '0);
      end
    end

    // Release
    src_op[SRC_FREE] = '0;
    src_op[SRC_FREE].write = 1'b1;
  end

  // INIT takes every bank; other commands start in their own bank.
  always_comb begin
    if (rst)
      cmd_ready = 1'b0;
    else if (cmd_init)
      cmd_ready = !init_busy;
    else if (cmd_table)
      cmd_ready = src_grant[SRC_CMD];
    else
      cmd_ready = 1'b1;
  end

  assign rank_ready = src_grant[SRC_RANK];
  assign tb_ready[0] = src_grant[SRC_HOT];
  assign tb_ready[1] = src_grant[SRC_COLD];

  // ===================================================================================
  // BANK PIPELINES
  // ===================================================================================

  // Holding buffers, two notices a bank
  logic [1:0]          hold_valid [BANKS];
  logic [1:0]          hold_aged [BANKS];
  logic [1:0]          hold_blocked [BANKS];  // INIT has not written the row yet
  logic [ROW_W-1:0]    hold_row [BANKS][2];
  logic [GCOUNT_W-1:0] hold_gran [BANKS][2];
  logic [LCOUNT_W-1:0] hold_lines [BANKS][2];
  logic [BANKS-1:0]    hold_older;

  logic [1:0]          hold_ready [BANKS];
  logic [1:0]          hold_match [BANKS];
  logic [1:0]          hold_leave [BANKS];
  logic [1:0]          hold_keep [BANKS];
  logic [1:0]          hold_alloc [BANKS];
  logic [BANKS-1:0]    hold_pick;
  logic [1:0]          hold_written [BANKS];
  logic [BANKS-1:0]    arrive_blocked;
  logic [BANKS-1:0]    arrive;
  logic [BANKS-1:0]    merge_start;
  logic [GCOUNT_W-1:0] merge_gran [BANKS];
  logic [LCOUNT_W-1:0] merge_lines [BANKS];

  // Starts and grants
  logic [BANKS-1:0]    start_notice;
  logic [BANKS-1:0]    start_init;
  logic [BANKS-1:0]    start_other;
  logic [BANKS-1:0]    bank_open;
  logic [SOURCES-1:0]  bank_request [BANKS];
  logic [SOURCES-1:0]  bank_grant [BANKS];
  logic [SOURCES-1:0]  bank_last [BANKS];
  op_t                 start_op [BANKS];
  logic [ROW_W-1:0]    start_row [BANKS];

  // Write cycle
  logic [BANKS-1:0]    w_valid;
  op_t                 w_op [BANKS];
  logic [ROW_W-1:0]    w_row [BANKS];
  logic [ENTRY_W-1:0]  w_entry [BANKS];
  logic [BANKS-1:0]    w_write;
  logic [BANKS-1:0]    w_take;
  logic [BANKS-1:0]    w_clamp;
  logic [1:0]          w_state [BANKS];
  logic [EPOCH_W-1:0]  w_epoch [BANKS];

  // Macro ports
  logic [BANKS-1:0]    util_ce;
  logic [BANKS-1:0]    util_we;
  logic [ROW_W-1:0]    util_addr [BANKS];
  logic [ENTRY_W-1:0]  util_wdata [BANKS];
  logic [ENTRY_W-1:0]  util_rdata [BANKS];

  // Ranker operation in its write cycle
  logic                rank_w_valid;
  logic                rank_w_nominate;
  logic [1:0]          rank_w_bank;
  logic [SEG_W-1:0]    rank_w_seg;
  logic [3:0]          rank_w_bucket;
  logic                nominate_take;
  logic [VSLOTS-1:0]   nominate_slot;
  logic [ENTRY_W-1:0]  nominate_entry;

  // READ in its write cycle
  logic                read_w_valid;
  logic [1:0]          read_w_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // HOLDING BUFFER
    // An entry waits one cycle before it may start, so the next notice to its segment
    // (two cycles later at the earliest) still merges into it in its read cycle. During
    // INIT an entry is blocked until INIT has written its row.
    always_comb begin
      arrive[b] = n1_valid && n1_seg[1:0] == 2'(b);
      arrive_blocked[b] = init_take || (init_busy && {1'b0, n1_row} >= init_row[b] + 12'(start_init[b]));
      for (int k = 0; k < 2; k++) begin
        hold_ready[b][k] = hold_valid[b][k] && hold_aged[b][k] && !hold_blocked[b][k];
        hold_match[b][k] = arrive[b] && hold_valid[b][k] && hold_row[b][k] == n1_row;
        hold_written[b][k] = start_init[b] && init_row[b][ROW_W-1:0] == hold_row[b][k];
      end
      hold_pick[b] = (hold_ready[b][0] && hold_ready[b][1]) ? hold_older[b] : hold_ready[b][1];
      start_notice[b] = hold_ready[b] != 2'b00 && !w_valid[b];
      for (int k = 0; k < 2; k++) begin
        hold_leave[b][k] = start_notice[b] && hold_pick[b] == 1'(k);
        hold_keep[b][k] = hold_valid[b][k] && !hold_leave[b][k];
      end
      merge_start[b] = (hold_match[b] & hold_leave[b]) != 2'b00;
      merge_gran[b] = hold_gran[b][hold_match[b][1]] + n1_gran_delta;
      merge_lines[b] = hold_lines[b][hold_match[b][1]] + n1_lines_delta;
      hold_alloc[b][0] = arrive[b] && hold_match[b] == 2'b00 && !hold_keep[b][0];
      hold_alloc[b][1] = arrive[b] && hold_match[b] == 2'b00 && hold_keep[b][0] && !hold_keep[b][1];
      overflow[b] = arrive[b] && hold_match[b] == 2'b00 && hold_keep[b] == 2'b11;
    end

    always_ff @(posedge clk_core) begin
      if (rst) begin
        hold_valid[b] <= 2'b00;
        hold_aged[b] <= 2'b00;
        hold_blocked[b] <= 2'b00;
        hold_older[b] <= 1'b0;
      end else begin
        hold_valid[b] <= hold_keep[b] | hold_alloc[b];
        hold_aged[b] <= hold_keep[b];
        for (int k = 0; k < 2; k++) begin
          if (hold_alloc[b][k])
            hold_blocked[b][k] <= arrive_blocked[b];
          else if (init_take)
            hold_blocked[b][k] <= 1'b1;
          else if (hold_written[b][k])
            hold_blocked[b][k] <= 1'b0;
        end
        if (hold_alloc[b][0] && hold_keep[b][1])
          hold_older[b] <= 1'b1;
        else if (hold_alloc[b][1] && hold_keep[b][0])
          hold_older[b] <= 1'b0;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_entry
      always_ff @(posedge clk_core) begin
        if (hold_alloc[b][k]) begin
          hold_row[b][k] <= n1_row;
          hold_gran[b][k] <= n1_gran_delta;
          hold_lines[b][k] <= n1_lines_delta;
        end else if (hold_match[b][k] && !hold_leave[b][k]) begin
          hold_gran[b][k] <= merge_gran[b];
          hold_lines[b][k] <= merge_lines[b];
        end
      end
    end

    // ARBITRATION
    // Other sources start only on a bank with no held notice, so a notice always finds
    // its bank free one cycle after it is held and the buffer never fills outside INIT.
    always_comb begin
      bank_open[b] = !rst && !init_busy && !w_valid[b] && hold_valid[b] == 2'b00;
      for (int s = 0; s < SOURCES; s++)
        bank_request[b][s] = bank_open[b] && src_valid[s] && src_seg[s][1:0] == 2'(b);
      bank_grant[b] = rr_grant(bank_request[b], bank_last[b]);
      start_other[b] = bank_request[b] != '0;
      start_init[b] = init_busy && !init_row[b][11] && !w_valid[b] && !start_notice[b];
    end

    always_ff @(posedge clk_core) begin
      if (rst)
        bank_last[b] <= '0;
      else if (start_other[b])
        bank_last[b] <= bank_grant[b];
    end

    always_ff @(posedge clk_core) begin
      if (rst)
        init_row[b] <= 12'h800;
      else if (init_take)
        init_row[b] <= '0;
      else if (start_init[b])
        init_row[b] <= init_row[b] + 12'd1;
    end

    assign init_done[b] = init_row[b][11];

    // START
    always_comb begin
      start_op[b] = '0;
      start_row[b] = '0;
      if (start_notice[b]) begin
        start_op[b].keep_counts = 1'b1;
        start_op[b].keep_epoch = 1'b1;
        start_op[b].keep_state = 1'b1;
        start_op[b].write = 1'b1;
        start_op[b].operand[16:0] = merge_start[b] ? merge_gran[b] : hold_gran[b][hold_pick[b]];
        start_op[b].operand[31:17] = merge_start[b] ? merge_lines[b] : hold_lines[b][hold_pick[b]];
        start_row[b] = hold_row[b][hold_pick[b]];
      end else begin
        for (int s = 0; s < SOURCES; s++) begin
          if (bank_grant[b][s]) begin
            start_op[b] = src_op[s];
            start_row[b] = src_seg[s][SEG_W-1:2];
          end
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst)
        w_valid[b] <= 1'b0;
      else
        w_valid[b] <= start_notice[b] || start_other[b];
    end

    always_ff @(posedge clk_core) begin
      w_op[b] <= start_op[b];
      w_row[b] <= start_row[b];
    end

    // WRITE CYCLE
    // The only path from a macro output into a macro input: one addition on each count
    // and a field select.
    always_comb begin
      w_clamp[b] = w_op[b].scan && epoch_too_old(util_rdata[b], cur_epoch);
      w_take[b] = w_op[b].nominate && ent_state(util_rdata[b]) == ST_CLOSED
                  && score_bucket(util_rdata[b], cur_epoch) == rank_w_bucket && slot_avail != '0;
      w_write[b] = w_valid[b] && (w_op[b].write || w_clamp[b] || w_take[b]);

      if (w_clamp[b])
        w_epoch[b] = cur_epoch - CLAMP_AGE;
      else if (w_op[b].keep_epoch)
        w_epoch[b] = ent_epoch(util_rdata[b]);
      else
        w_epoch[b] = ent_epoch(w_op[b].operand);

      if (w_take[b])
        w_state[b] = ST_VICTIM;
      else if (w_op[b].keep_state)
        w_state[b] = ent_state(util_rdata[b]);
      else
        w_state[b] = ent_state(w_op[b].operand);

      w_entry[b][16:0] = (util_rdata[b][16:0] & {17{w_op[b].keep_counts}}) + w_op[b].operand[16:0];
      w_entry[b][31:17] = (util_rdata[b][31:17] & {15{w_op[b].keep_counts}}) + w_op[b].operand[31:17];
      w_entry[b][36:32] = w_epoch[b];
      w_entry[b][38:37] = w_state[b];
    end

    // MACRO PORT
    // INIT writes only in a cycle after no start, when w_op is all zero and so is w_entry.
    always_comb begin
      util_ce[b] = w_write[b] || start_notice[b] || start_init[b] || start_other[b];
      util_we[b] = w_valid[b] || start_init[b];
      if (w_valid[b])
        util_addr[b] = w_row[b];
      else if (start_init[b])
        util_addr[b] = init_row[b][ROW_W-1:0];
      else
        util_addr[b] = start_row[b];
      util_wdata[b] = w_entry[b];
    end

  end

  sc_sram_2048x39 u_util0 (
    .clk   (clk_core),
    .ce    (util_ce[0]),
    .we    (util_we[0]),
    .addr  (util_addr[0]),
    .wdata (util_wdata[0]),
    .rdata (util_rdata[0])
  );

  sc_sram_2048x39 u_util1 (
    .clk   (clk_core),
    .ce    (util_ce[1]),
    .we    (util_we[1]),
    .addr  (util_addr[1]),
    .wdata (util_wdata[1]),
    .rdata (util_rdata[1])
  );

  sc_sram_2048x39 u_util2 (
    .clk   (clk_core),
    .ce    (util_ce[2]),
    .we    (util_we[2]),
    .addr  (util_addr[2]),
    .wdata (util_wdata[2]),
    .rdata (util_rdata[2])
  );

  sc_sram_2048x39 u_util3 (
    .clk   (clk_core),
    .ce    (util_ce[3]),
    .we    (util_we[3]),
    .addr  (util_addr[3]),
    .wdata (util_wdata[3]),
    .rdata (util_rdata[3])
  );

  always_comb begin
    src_grant = '0;
    for (int b = 0; b < BANKS; b++)
      src_grant = src_grant | bank_grant[b];
  end

  // INIT
  always_ff @(posedge clk_core) begin
    if (rst)
      init_busy <= 1'b0;
    else if (init_take)
      init_busy <= 1'b1;
    else if (init_done == '1)
      init_busy <= 1'b0;
  end

  // ===================================================================================
  // RESPONSES
  // ===================================================================================

  always_ff @(posedge clk_core) begin
    if (rst) begin
      rank_w_valid <= 1'b0;
      rank_w_nominate <= 1'b0;
      read_w_valid <= 1'b0;
      rank_rsp_valid <= 1'b0;
      rank_rsp_nominated <= 1'b0;
      tbl_rd_valid <= 1'b0;
      table_closed <= 1'b0;
    end else begin
      rank_w_valid <= rank_valid && rank_ready;
      rank_w_nominate <= rank_valid && rank_ready && rank_kind == RANK_NOMINATE;
      read_w_valid <= cmd_valid && cmd_ready && cmd_op == OP_READ;
      rank_rsp_valid <= rank_w_valid;
      rank_rsp_nominated <= nominate_take;
      tbl_rd_valid <= read_w_valid;
      table_closed <= (w_valid & {w_op[3].close, w_op[2].close, w_op[1].close, w_op[0].close}) != '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rank_valid && rank_ready) begin
      rank_w_bank <= rank_seg[1:0];
      rank_w_seg <= rank_seg;
      rank_w_bucket <= rank_bucket;
    end
    if (cmd_valid && cmd_ready)
      read_w_bank <= cmd_seg[1:0];
  end

  // Counts go straight from the macro; only the state and epoch fields pass the rank logic.
  always_ff @(posedge clk_core) begin
    if (rank_w_valid)
      rank_rsp_entry <= {w_state[rank_w_bank], w_epoch[rank_w_bank], util_rdata[rank_w_bank][31:0]};
    if (read_w_valid)
      tbl_rd_data <= util_rdata[read_w_bank];
  end

  // ===================================================================================
  // VICTIM SLOTS
  // ===================================================================================

  logic [VSLOTS-1:0]   slot_add;
  logic [VSLOTS-1:0]   slot_done;
  logic [VSLOTS-1:0]   slot_drained;

  logic [2:0]          queue_slot [VSLOTS];
  logic [3:0]          queue_head;
  logic [3:0]          queue_tail;
  logic                queue_empty;
  logic                queue_pop;

  rel_state_t          rel_state;
  logic [2:0]          rel_slot;
  logic [15:0]         drain_left;
  logic                rel_take;
  logic                sweep_last;
  logic [VSLOTS-1:0]   rel_onehot;

  assign slot_avail = ~slot_used & ~sweep_mask;
  assign nominate_slot = lowest8(slot_avail);
  assign nominate_take = rank_w_nominate && w_take[rank_w_bank];
  assign nominate_entry = util_rdata[rank_w_bank];

  always_comb begin
    for (int v = 0; v < VSLOTS; v++) begin
      slot_add[v] = line_add_valid && line_add_slot == 3'(v);
      slot_done[v] = line_done_valid && line_done_slot == 3'(v);
      slot_drained[v] = slot_used[v] && slot_live[v] && slot_map_done[v] && slot_count[v] == '0;
    end
  end

  assign rel_onehot = 8'd1 << rel_slot;
  assign sweep_last = sweep_row == 8'hFF;

  // SLOT STATE
  always_ff @(posedge clk_vict) begin
    for (int v = 0; v < VSLOTS; v++) begin
      if (rst) begin
        slot_used[v] <= 1'b0;
        slot_live[v] <= 1'b0;
        slot_map_done[v] <= 1'b0;
        slot_count[v] <= '0;
      end else if (nominate_take && nominate_slot[v]) begin
        slot_used[v] <= 1'b1;
        slot_live[v] <= 1'b1;
        slot_map_done[v] <= 1'b0;
        slot_count[v] <= '0;
      end else begin
        if (rel_state == REL_SWEEP && rel_onehot[v] && sweep_last)
          slot_used[v] <= 1'b0;
        if (rel_state == REL_DRAIN && rel_onehot[v] && drain_left == '0)
          slot_live[v] <= 1'b0;
        if (map_done_valid && map_done_slot == 3'(v))
          slot_map_done[v] <= 1'b1;
        if (slot_add[v] && !slot_done[v])
          slot_count[v] <= slot_count[v] + 15'd1;
        else if (!slot_add[v] && slot_done[v])
          slot_count[v] <= slot_count[v] - 15'd1;
      end
    end
  end

  always_ff @(posedge clk_vict) begin
    for (int v = 0; v < VSLOTS; v++) begin
      if (nominate_take && nominate_slot[v]) begin
        slot_seg[v] <= rank_w_seg;
        slot_cold[v] <= (cur_epoch - ent_epoch(nominate_entry)) > cfg_cold_age;
        slot_lines[v] <= ent_lines(nominate_entry);
      end
    end
  end

  // VICTIM QUEUE
  // Slots in nomination order, then an output register towards the extractor.
  assign queue_empty = queue_head == queue_tail;
  assign queue_pop = !queue_empty && (!vict_valid || vict_ready);

  always_ff @(posedge clk_vict) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      vict_valid <= 1'b0;
    end else begin
      if (nominate_take)
        queue_tail <= queue_tail + 4'd1;
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      if (queue_pop)
        vict_valid <= 1'b1;
      else if (vict_ready)
        vict_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_vict) begin
    if (nominate_take)
      queue_slot[queue_tail[2:0]] <= encode8(nominate_slot);
    if (queue_pop) begin
      vict_slot <= queue_slot[queue_head[2:0]];
      vict_seg <= slot_seg[queue_slot[queue_head[2:0]]];
      vict_cold <= slot_cold[queue_slot[queue_head[2:0]]];
      vict_lines <= slot_lines[queue_slot[queue_head[2:0]]];
    end
  end

  // RELEASE
  // One slot at a time: drain, FREE through its bank, released FIFO, bitmap sweep.
  assign free_req = rel_state == REL_FREE;
  assign rel_take = rel_valid && rel_ready;

  always_ff @(posedge clk_vict) begin
    if (rst) begin
      rel_state <= REL_IDLE;
      rel_valid <= 1'b0;
    end else begin
      case (rel_state)
        REL_IDLE: begin
          if (slot_drained != '0)
            rel_state <= REL_DRAIN;
        end

        REL_DRAIN: begin
          if (drain_left == '0)
            rel_state <= REL_FREE;
        end

        REL_FREE: begin
          if (src_grant[SRC_FREE]) begin
            rel_state <= REL_PUSH;
            rel_valid <= 1'b1;
          end
        end

        REL_PUSH: begin
          if (rel_take) begin
            rel_state <= REL_SWEEP;
            rel_valid <= 1'b0;
          end
        end

        REL_SWEEP: begin
          if (sweep_last)
            rel_state <= REL_IDLE;
        end

        default: begin
          rel_state <= REL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_vict) begin
    if (rel_state == REL_IDLE) begin
      rel_slot <= encode8(lowest8(slot_drained));
      rel_seg <= slot_seg[encode8(lowest8(slot_drained))];
      drain_left <= cfg_drain;
    end else if (rel_state == REL_DRAIN && drain_left != '0) begin
      drain_left <= drain_left - 16'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst)
      ev_victim_rel <= 1'b0;
    else
      ev_victim_rel <= rel_take;
  end

  always_ff @(posedge clk_core) begin
    if (rst)
      slot_swept <= 1'b0;
    else
      slot_swept <= sweep_run && sweep_last;
  end

  // SWEEP
  // Every bitmap after reset, one after its release; 256 writes of all ones.
  always_ff @(posedge clk_vict) begin
    if (rst) begin
      sweep_mask <= '1;
      sweep_row <= '0;
      sweep_run <= 1'b1;
    end else if (rel_state == REL_PUSH && rel_take) begin
      sweep_mask <= rel_onehot;
      sweep_row <= '0;
      sweep_run <= 1'b1;
    end else if (sweep_run) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_last) begin
        sweep_mask <= '0;
        sweep_run <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_run;

  // ===================================================================================
  // STATUS
  // ===================================================================================

  assign vict_busy = rst || slot_used != '0 || sweep_run || rank_w_nominate || n2_hit != '0 || n3_hit != '0;

  // Free slots after this cycle's nomination. A request that takes no slot leaves
  // them as they are, and one raised after the last slot fills finds none.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      slot_free <= 1'b0;
      victims_active <= '0;
    end else begin
      slot_free <= count8(slot_avail) > 4'(nominate_take);
      victims_active <= count8(slot_used);
    end
  end

  // ===================================================================================
  // ASSERTIONS
  // ===================================================================================

  // Checks wait for the first reset. reset_seen may start at 1, so it is read through
  // $past, which gives the type's default at the first tick; from the second tick on,
  // the power-up reset holds rst high until reset_seen is set.
  logic reset_seen;

  always_ff @(posedge clk_core) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The clear is written in cycle 3 after the port register, inside the bound of five.
  a_clear_bound: assert property (@(posedge clk_core) disable iff (rst)
    $past(reset_seen) && $past(n1_valid && n1_hit != '0, 2) |-> bm_clr_valid && n3_hit == $past(n1_hit, 2));

  // INIT writes zero without a mask on the write data.
  for (genvar b = 0; b < BANKS; b++) begin : g_init_check
    a_init_zero: assert property (@(posedge clk_core) disable iff (rst)
      $past(reset_seen) && start_init[b] |-> util_wdata[b] == '0);
  end

  // A notice is never lost to a full buffer outside INIT.
  a_hold_overflow: assert property (@(posedge clk_core) disable iff (rst)
    $past(reset_seen) && !init_busy |-> overflow == '0);

  // A too-close record and an INIT drop never share a cycle, since n1 holds a taken
  // notice at most every other cycle.
  a_drop_one: assert property (@(posedge clk_core) disable iff (rst)
    $past(reset_seen) |-> !(close_q && overflow != '0));

  // One access a cycle on every bitmap, so an extractor read is never in cycle 2 or 3
  // of a notice on its slot: a read before cycle 2 answers before the clear pulse and
  // one after cycle 3 sees the written word.
  for (genvar v = 0; v < VSLOTS; v++) begin : g_bitmap_check
    a_bitmap_port: assert property (@(posedge clk_core) disable iff (rst)
      $past(reset_seen) |-> $onehot0({sweep_mask[v], n2_hit[v], n3_hit[v], bm_ext_read[v]}));
  end

  // Slot counts follow the line contract.
  a_count_underflow: assert property (@(posedge clk_core) disable iff (rst)
    $past(reset_seen) && line_done_valid && !(line_add_valid && line_add_slot == line_done_slot) |-> slot_count[line_done_slot] != '0);

  // clk_vict must run in every cycle that changes victim state.
  a_vict_clock: assert property (@(posedge clk_core) disable iff (rst)
    $past(reset_seen) && (nominate_take || line_add_valid || line_done_valid || map_done_valid || bm_take) |-> vict_busy);

endmodule
