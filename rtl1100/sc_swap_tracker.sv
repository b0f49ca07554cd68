// Pending compare-and-swap entries, the CAS port, the notice compare and the map corrections.
module sc_swap_tracker import sc_pkg::*; #(
  parameter int ENTRIES = 20
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      quiet,
  input  logic [ADDR_W-1:0]         cfg_rmap_base,

  // LINES FROM THE PACKERS
  input  logic [1:0]                sw_valid,
  output logic [1:0]                sw_ready,
  input  logic [1:0][LINE_W-1:0]    sw_line,
  input  logic [1:0][LOC_W-1:0]     sw_old_loc,
  input  logic [1:0][LOC_W-1:0]     sw_new_loc,
  input  logic [1:0][SLOT_W-1:0]    sw_slot,
  input  logic [1:0][VSLOT_W-1:0]   sw_vslot,
  input  logic [1:0]                sw_dest,

  // CAS PORT
  output logic                      cas_req_valid,
  input  logic                      cas_req_ready,
  output logic [4:0]                cas_req_tag,
  output logic [LINE_W-1:0]         cas_req_line,
  output logic [LOC_W-1:0]          cas_req_expected,
  output logic [LOC_W-1:0]          cas_req_new,
  output logic [SLOT_W-1:0]         cas_req_slot,
  input  logic                      cas_rsp_valid,
  input  logic [4:0]                cas_rsp_tag,
  input  logic                      cas_rsp_pass,

  // NOTICE COMPARE
  input  logic                      cmp_valid,
  input  logic [LOC_W-1:0]          cmp_loc,

  // RESULTS
  output logic [1:0]                res_valid,
  output logic                      res_dest,
  output logic                      res_pass,
  output logic [1:0]                res_size_m1,
  output logic                      line_done_valid,
  output logic [VSLOT_W-1:0]        line_done_slot,

  // MAP CORRECTIONS
  output logic                      wr_valid,
  input  logic                      wr_ready,
  output logic [ADDR_W-1:0]         wr_addr,
  output logic [BEAT_W-1:0]         wr_data,
  output logic [STRB_W-1:0]         wr_strb,

  // EVENTS AND ACTIVITY
  output logic                      ev_line_moved,
  output logic                      ev_cas_fail,
  output logic                      ev_cas_discard,
  output logic                      busy
);

  localparam int IDX_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int QUEUE = 4;  // unissued lines behind the head, a power of two
  localparam int QPTR_W = $clog2(QUEUE);

  // An entry keeps what the notice compare, the correction and a late issue need.
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [LOC_W-1:0]  old_loc;
    logic [LOC_W-1:0]  new_loc;
    logic [SLOT_W-1:0] slot;
  } entry_t;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [LOC_W-1:0]  old_loc;
    logic [LOC_W-1:0]  new_loc;
    logic [SLOT_W-1:0] slot;
  } request_t;

  typedef enum logic [1:0] {
    FIX_IDLE,
    FIX_ADD,
    FIX_WRITE,
    FIX_REPORT
  } fix_state_t;

  function automatic logic [ENTRIES-1:0] first_set(input logic [ENTRIES-1:0] v);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_set[i] = v[i] & ~seen;
      seen = seen | v[i];
    end
  endfunction

  function automatic logic [ENTRIES-1:0] above(input logic [ENTRIES-1:0] onehot);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      above[i] = seen;
      seen = seen | onehot[i];
    end
  endfunction

  function automatic logic [IDX_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++)
      encode = encode | (IDX_W'(i) & {IDX_W{onehot[i]}});
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [IDX_W-1:0] index);
    for (int i = 0; i < ENTRIES; i++)
      decode[i] = (index == IDX_W'(i));
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0]  used_q;   // allocated
  logic [ENTRIES-1:0]  sent_q;   // in the port registers or awaiting its response
  logic [ENTRIES-1:0]  fix_q;    // waiting for its map correction
  logic [ENTRIES-1:0]  dead_q;   // a notice named its line
  entry_t              entry_q [ENTRIES];
  logic [VSLOT_W-1:0]  vslot_q [ENTRIES];
  logic [ENTRIES-1:0]  stream_q;
  logic [ENTRIES-1:0]  dest_q;

  // NOTICE COMPARE
  logic [ENTRIES-1:0]  hit;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign hit[i] = cmp_valid & used_q[i] & (entry_q[i].old_loc == cmp_loc);
  end

  // RESPONSE REGISTER
  logic                rsp_valid_q;
  logic [4:0]          rsp_tag_q;
  logic                rsp_pass_q;

  // It loads from the pins in reset too, so a response in the first cycle in which rst_n is
  // high, sampled at the edge at which rst falls, is discarded and counted. While it holds
  // a response from a reset cycle, the entries and the counters are in reset.
  always_ff @(posedge clk) begin
    rsp_valid_q <= cas_rsp_valid;
    rsp_tag_q   <= cas_rsp_tag;
    rsp_pass_q  <= cas_rsp_pass;
  end

  // RESPONSE MATCH
  // A response counts only for an entry that awaits one. Nothing is allocated in the
  // quiet window, so every response there names a free entry and is discarded.
  logic [ENTRIES-1:0]  rsp_match;
  logic [ENTRIES-1:0]  freed;
  logic                rsp_known;
  logic                pass_now;
  logic                discard_now;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign rsp_match[i] = rsp_valid_q & sent_q[i] & (rsp_tag_q == 5'(i));
  end

  assign freed       = rsp_match & {ENTRIES{rsp_pass_q}};
  assign rsp_known   = |rsp_match;
  assign pass_now    = rsp_known & rsp_pass_q;
  assign discard_now = rsp_valid_q & ~rsp_known;

  // ALLOCATION
  logic [ENTRIES-1:0]  free_now;
  logic [ENTRIES-1:0]  alloc;
  logic [IDX_W-1:0]    alloc_tag;
  logic                can_take;
  logic                pick_cold;
  logic                prio_cold_q;
  logic                take;
  logic                queue_full;
  logic                in_hit;
  request_t            in_req;
  logic [VSLOT_W-1:0]  in_vslot;
  logic                in_dest;

  assign free_now  = ~used_q | freed;
  assign alloc     = first_set(free_now);
  assign alloc_tag = encode(alloc);
  assign can_take  = ~rst & ~quiet & (|free_now) & ~queue_full;
  assign pick_cold = sw_valid[1] & (~sw_valid[0] | prio_cold_q);
  assign sw_ready  = {can_take & pick_cold, can_take & sw_valid[0] & ~pick_cold};
  assign take      = can_take & (|sw_valid);

  assign in_req.line    = sw_line[pick_cold];
  assign in_req.old_loc = sw_old_loc[pick_cold];
  assign in_req.new_loc = sw_new_loc[pick_cold];
  assign in_req.slot    = sw_slot[pick_cold];
  assign in_vslot       = sw_vslot[pick_cold];
  assign in_dest        = sw_dest[pick_cold];

  // A line handed over in the compare cycle of its notice is taken as pending, so it is
  // allocated dead and never issued.
  assign in_hit = cmp_valid & (pick_cold ? (sw_old_loc[1] == cmp_loc) : (sw_old_loc[0] == cmp_loc));

  always_ff @(posedge clk) begin
    if (rst)
      prio_cold_q <= 1'b0;
    else if (take)
      prio_cold_q <= ~pick_cold;
  end

  // CAS REQUEST REGISTERS
  logic                or_valid_q;
  request_t            or_req_q;
  logic [IDX_W-1:0]    or_tag_q;
  logic                sk_valid_q;
  request_t            sk_req_q;
  logic [IDX_W-1:0]    sk_tag_q;

  // ISSUE QUEUE
  // Unissued lines in allocation order: the head register holds the oldest, the queue
  // the ones behind it. A line that finds the queue empty and the port free skips both.
  logic [IDX_W-1:0]    queue_tag_q [QUEUE];
  logic [LOC_W-1:0]    queue_old_q [QUEUE];
  logic [QPTR_W-1:0]   queue_rd_q;
  logic [QPTR_W-1:0]   queue_wr_q;
  logic [QPTR_W:0]     queue_count_q;
  logic                head_valid_q;
  logic [IDX_W-1:0]    head_tag_q;
  logic [ENTRIES-1:0]  head_onehot_q;
  logic [LOC_W-1:0]    head_old_q;
  logic                head_dead;
  logic                head_drop;
  logic                head_issue;
  logic                head_pop;
  logic                head_load;
  logic                queue_empty;
  logic                queue_pop;
  logic                queue_push;
  logic                head_fill;
  logic [IDX_W-1:0]    head_next_tag;
  logic                room;
  logic                bypass;
  logic                push;
  logic                issue;

  assign room          = ~sk_valid_q;
  assign head_dead     = |(head_onehot_q & (dead_q | hit));
  assign head_drop     = head_valid_q & head_dead;
  assign head_issue    = head_valid_q & ~head_dead & room;
  assign head_pop      = head_drop | head_issue;
  assign head_load     = ~head_valid_q | head_pop;
  assign queue_empty   = (queue_count_q == '0);
  assign queue_full    = (queue_count_q == (QPTR_W + 1)'(QUEUE));
  assign bypass        = take & ~in_hit & ~head_valid_q & room;
  assign push          = take & ~in_hit & ~bypass;
  assign issue         = head_issue | bypass;
  assign queue_pop     = head_load & ~queue_empty;
  assign queue_push    = push & ~(head_load & queue_empty);
  assign head_fill     = ~queue_empty | push;
  assign head_next_tag = queue_empty ? alloc_tag : queue_tag_q[queue_rd_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q  <= 1'b0;
      head_onehot_q <= '0;
      queue_rd_q    <= '0;
      queue_wr_q    <= '0;
      queue_count_q <= '0;
    end else begin
      if (head_load) begin
        head_valid_q  <= head_fill;
        head_onehot_q <= decode(head_next_tag) & {ENTRIES{head_fill}};
      end

      if (queue_pop)
        queue_rd_q <= queue_rd_q + 1'b1;

      if (queue_push)
        queue_wr_q <= queue_wr_q + 1'b1;

      if (queue_push & ~queue_pop)
        queue_count_q <= queue_count_q + 1'b1;
      else if (queue_pop & ~queue_push)
        queue_count_q <= queue_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tag_q <= head_next_tag;
      head_old_q <= queue_empty ? in_req.old_loc : queue_old_q[queue_rd_q];
    end

    if (queue_push) begin
      queue_tag_q[queue_wr_q] <= alloc_tag;
      queue_old_q[queue_wr_q] <= in_req.old_loc;
    end
  end

  // ISSUE DATA
  entry_t              head_entry;
  request_t            head_req;
  request_t            new_req;
  logic [IDX_W-1:0]    new_tag;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < ENTRIES; i++)
      head_entry = head_entry | (entry_q[i] & {$bits(entry_t){head_onehot_q[i]}});
  end

  assign head_req.line    = head_entry.line;
  assign head_req.old_loc = head_old_q;
  assign head_req.new_loc = head_entry.new_loc;
  assign head_req.slot    = head_entry.slot;
  assign new_req          = head_valid_q ? head_req : in_req;
  assign new_tag          = head_valid_q ? head_tag_q : alloc_tag;

  // CAS REQUEST PORT
  // The pin register and a skid register behind it. The ready input only enables the
  // pin register and settles the two valid bits; a request is issued when it enters the
  // pin register, so one in the skid register is still removed by a matching notice.
  logic                or_free;
  logic                sk_hit;
  logic [ENTRIES-1:0]  sk_kill;

  assign or_free = ~or_valid_q | cas_req_ready;
  assign sk_hit  = sk_valid_q & cmp_valid & (sk_req_q.old_loc == cmp_loc);
  assign sk_kill = decode(sk_tag_q) & {ENTRIES{sk_hit}};

  always_ff @(posedge clk) begin
    if (rst) begin
      or_valid_q <= 1'b0;
      sk_valid_q <= 1'b0;
    end else if (sk_valid_q) begin
      if (or_free) begin
        or_valid_q <= ~sk_hit;
        sk_valid_q <= 1'b0;
      end else begin
        sk_valid_q <= ~sk_hit;
      end
    end else if (or_free) begin
      or_valid_q <= issue;
    end else begin
      sk_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (or_free) begin
      or_req_q <= sk_valid_q ? sk_req_q : new_req;
      or_tag_q <= sk_valid_q ? sk_tag_q : new_tag;
    end

    if (~sk_valid_q) begin
      sk_req_q <= new_req;
      sk_tag_q <= new_tag;
    end
  end

  assign cas_req_valid    = or_valid_q;
  assign cas_req_tag      = 5'(or_tag_q);
  assign cas_req_line     = or_req_q.line;
  assign cas_req_expected = or_req_q.old_loc;
  assign cas_req_new      = or_req_q.new_loc;
  assign cas_req_slot     = or_req_q.slot;

  // CORRECTION PICK
  // Failed and dropped entries are taken in turn from a rotating start.
  logic [ENTRIES-1:0]  fix_mask_q;
  logic [ENTRIES-1:0]  fix_above;
  logic [ENTRIES-1:0]  fix_pick;
  logic                fix_any;
  logic                fix_load;
  logic                report_now;
  logic                write_taken;
  fix_state_t          fix_state_q;

  assign fix_above = first_set(fix_q & fix_mask_q);
  assign fix_pick  = (|(fix_q & fix_mask_q)) ? fix_above : first_set(fix_q);
  assign fix_any   = |fix_q;

  // Passes own the result outputs. A correction reports, and frees its entry, in the
  // first cycle from the one its write is taken in that reports no pass. The next one
  // is picked only from the idle state, so the wide load enable comes from registers.
  assign write_taken = (fix_state_q == FIX_WRITE) & wr_ready;
  assign report_now  = (write_taken | (fix_state_q == FIX_REPORT)) & ~pass_now;
  assign fix_load    = (fix_state_q == FIX_IDLE) & fix_any;

  // CORRECTION REGISTERS
  logic [LINE_W-1:0]   fix_line_q;
  logic [SEG_W-1:0]    fix_seg_q;
  logic [GRAN_W-1:0]   fix_granule_q;
  logic [1:0]          fix_size_q;
  logic [SLOT_W-1:0]   fix_slot_q;
  logic [VSLOT_W-1:0]  fix_vslot_q;
  logic                fix_stream_q;
  logic                fix_dest_q;
  logic [ENTRIES-1:0]  fix_entry_q;
  logic [ADDR_W-1:0]   fix_addr_q;
  entry_t              pick_entry;
  logic [VSLOT_W-1:0]  pick_vslot;
  logic [ENTRIES-1:0]  fix_done;

  always_comb begin
    pick_entry = '0;
    pick_vslot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_entry = pick_entry | (entry_q[i] & {$bits(entry_t){fix_pick[i]}});
      pick_vslot = pick_vslot | (vslot_q[i] & {VSLOT_W{fix_pick[i]}});
    end
  end

  assign fix_done = fix_entry_q & {ENTRIES{report_now}};

  always_ff @(posedge clk) begin
    if (rst) begin
      fix_state_q <= FIX_IDLE;
      fix_mask_q  <= '1;
      fix_entry_q <= '0;
    end else begin
      if (fix_load) begin
        fix_state_q <= FIX_ADD;
        fix_mask_q  <= above(fix_pick);
        fix_entry_q <= fix_pick;
      end else if (report_now) begin
        fix_state_q <= FIX_IDLE;
      end else if (fix_state_q == FIX_ADD) begin
        fix_state_q <= FIX_WRITE;
      end else if (write_taken) begin
        fix_state_q <= FIX_REPORT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fix_load) begin
      fix_line_q    <= pick_entry.line;
      fix_seg_q     <= loc_segment(pick_entry.new_loc);
      fix_granule_q <= loc_granule(pick_entry.new_loc);
      fix_size_q    <= loc_size_m1(pick_entry.new_loc);
      fix_slot_q    <= pick_entry.slot;
      fix_vslot_q   <= pick_vslot;
      fix_stream_q  <= |(stream_q & fix_pick);
      fix_dest_q    <= |(dest_q & fix_pick);
    end

    if (fix_state_q == FIX_ADD)
      fix_addr_q <= cfg_rmap_base + {8'd0, fix_seg_q, fix_slot_q[SLOT_W-1:3]};
  end

  // The entry goes into every lane and the strobes pick the one of its slot, so the lane
  // costs no data multiplexer.
  assign wr_valid = (fix_state_q == FIX_WRITE);
  assign wr_addr  = fix_addr_q;
  assign wr_data  = {8{rmap_pack(fix_line_q, fix_granule_q, fix_size_q, 1'b0, 1'b1, 1'b0)}};
  assign wr_strb  = 64'hFF << {fix_slot_q[2:0], 3'b000};

  // ENTRY UPDATE
  logic [ENTRIES-1:0]  alloc_we;
  logic [ENTRIES-1:0]  issue_set;
  logic [ENTRIES-1:0]  fix_set;

  assign alloc_we  = alloc & {ENTRIES{take}};
  assign issue_set = head_onehot_q & {ENTRIES{head_issue}};
  assign fix_set   = (head_onehot_q & {ENTRIES{head_drop}}) | sk_kill | (rsp_match & {ENTRIES{~rsp_pass_q}});

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= '0;
      sent_q <= '0;
      fix_q  <= '0;
      dead_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_we[i]) begin
          used_q[i] <= 1'b1;
          sent_q[i] <= bypass;
          fix_q[i]  <= in_hit;
          dead_q[i] <= in_hit;
        end else begin
          if (freed[i] | fix_done[i])
            used_q[i] <= 1'b0;

          if (issue_set[i])
            sent_q[i] <= 1'b1;
          else if (rsp_match[i] | sk_kill[i])
            sent_q[i] <= 1'b0;

          if (fix_set[i])
            fix_q[i] <= 1'b1;
          else if (fix_load & fix_pick[i])
            fix_q[i] <= 1'b0;

          if (hit[i])
            dead_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_we[i]) begin
        entry_q[i]  <= '{line: in_req.line, old_loc: in_req.old_loc, new_loc: in_req.new_loc, slot: in_req.slot};
        vslot_q[i]  <= in_vslot;
        stream_q[i] <= pick_cold;
        dest_q[i]   <= in_dest;
      end
    end
  end

  // RESULT REGISTERS
  logic                pass_stream;
  logic                pass_dest;
  logic [1:0]          pass_size;
  logic [VSLOT_W-1:0]  pass_vslot;
  logic                result_now;
  logic [1:0]          res_valid_q;
  logic                res_dest_q;
  logic [1:0]          res_size_q;
  logic                line_done_q;
  logic [VSLOT_W-1:0]  line_done_slot_q;
  logic                ev_moved_q;
  logic                ev_fail_q;
  logic                ev_discard_q;

  always_comb begin
    pass_size  = '0;
    pass_vslot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pass_size  = pass_size | (loc_size_m1(entry_q[i].new_loc) & {2{rsp_match[i]}});
      pass_vslot = pass_vslot | (vslot_q[i] & {VSLOT_W{rsp_match[i]}});
    end
  end

  assign pass_stream = |(stream_q & rsp_match);
  assign pass_dest   = |(dest_q & rsp_match);
  assign result_now  = pass_now | report_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q      <= '0;
      res_dest_q       <= 1'b0;
      res_size_q       <= '0;
      line_done_q      <= 1'b0;
      line_done_slot_q <= '0;
      ev_moved_q       <= 1'b0;
      ev_fail_q        <= 1'b0;
      ev_discard_q     <= 1'b0;
    end else begin
      res_valid_q[0] <= result_now & ~(pass_now ? pass_stream : fix_stream_q);
      res_valid_q[1] <= result_now & (pass_now ? pass_stream : fix_stream_q);
      line_done_q    <= result_now;
      ev_moved_q     <= pass_now;
      ev_fail_q      <= report_now;
      ev_discard_q   <= discard_now;

      if (result_now) begin
        res_dest_q       <= pass_now ? pass_dest : fix_dest_q;
        res_size_q       <= pass_now ? pass_size : fix_size_q;
        line_done_slot_q <= pass_now ? pass_vslot : fix_vslot_q;
      end
    end
  end

  assign res_valid       = res_valid_q;
  assign res_dest        = res_dest_q;
  assign res_pass        = ev_moved_q;
  assign res_size_m1     = res_size_q;
  assign line_done_valid = line_done_q;
  assign line_done_slot  = line_done_slot_q;
  assign ev_line_moved   = ev_moved_q;
  assign ev_cas_fail     = ev_fail_q;
  assign ev_cas_discard  = ev_discard_q;

  // ACTIVITY
  // Pulse registers keep the clock running for the one edge that clears them.
  assign busy = (|used_q) | rsp_valid_q | line_done_q | ev_discard_q;

endmodule
