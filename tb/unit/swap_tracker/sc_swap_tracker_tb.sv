// Unit testbench of the swap tracker against a translation model, notices, resets and a gated clock.
`timescale 1ns/1ps
module sc_swap_tracker_tb #(
  parameter int ENTRIES = 20
);

  import sc_pkg::*;

  localparam int MAXR = 8192;
  localparam int RING = 64;
  localparam int ROUND_TRIP = 32;
  localparam logic [31:0] RMAP_BASE = 32'h0123_4000;

  // CLOCK AND GATE
  // The unit runs on a gated clock as in the top, so a wrong busy output shows up as a
  // lost or repeated pulse.
  logic clk = 1'b0;
  logic gate_open;
  logic gclk;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic                     rst = 1'b1;
  logic                     quiet = 1'b0;
  logic [1:0]               sw_valid = '0;
  logic [1:0]               sw_ready;
  logic [1:0][LINE_W-1:0]   sw_line = '0;
  logic [1:0][LOC_W-1:0]    sw_old_loc = '0;
  logic [1:0][LOC_W-1:0]    sw_new_loc = '0;
  logic [1:0][SLOT_W-1:0]   sw_slot = '0;
  logic [1:0][VSLOT_W-1:0]  sw_vslot = '0;
  logic [1:0]               sw_dest = '0;
  logic                     cas_req_valid;
  logic                     cas_req_ready = 1'b0;
  logic [4:0]               cas_req_tag;
  logic [LINE_W-1:0]        cas_req_line;
  logic [LOC_W-1:0]         cas_req_expected;
  logic [LOC_W-1:0]         cas_req_new;
  logic [SLOT_W-1:0]        cas_req_slot;
  logic                     cas_rsp_valid = 1'b0;
  logic [4:0]               cas_rsp_tag = '0;
  logic                     cas_rsp_pass = 1'b0;
  logic                     cmp_valid = 1'b0;
  logic [LOC_W-1:0]         cmp_loc = '0;
  logic [1:0]               res_valid;
  logic                     res_dest;
  logic                     res_pass;
  logic [1:0]               res_size_m1;
  logic                     line_done_valid;
  logic [VSLOT_W-1:0]       line_done_slot;
  logic                     wr_valid;
  logic                     wr_ready = 1'b0;
  logic [ADDR_W-1:0]        wr_addr;
  logic [BEAT_W-1:0]        wr_data;
  logic [STRB_W-1:0]        wr_strb;
  logic                     ev_line_moved;
  logic                     ev_cas_fail;
  logic                     ev_cas_discard;
  logic                     busy;

  always_latch begin
    if (!clk)
      gate_open = busy | (|sw_valid) | quiet | rst;
  end

  assign gclk = clk & gate_open;

  sc_swap_tracker #(.ENTRIES(ENTRIES)) dut (
    .clk              (gclk),
    .rst              (rst),
    .quiet            (quiet),
    .cfg_rmap_base    (RMAP_BASE),
    .sw_valid         (sw_valid),
    .sw_ready         (sw_ready),
    .sw_line          (sw_line),
    .sw_old_loc       (sw_old_loc),
    .sw_new_loc       (sw_new_loc),
    .sw_slot          (sw_slot),
    .sw_vslot         (sw_vslot),
    .sw_dest          (sw_dest),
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
    .res_valid        (res_valid),
    .res_dest         (res_dest),
    .res_pass         (res_pass),
    .res_size_m1      (res_size_m1),
    .line_done_valid  (line_done_valid),
    .line_done_slot   (line_done_slot),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_strb          (wr_strb),
    .ev_line_moved    (ev_line_moved),
    .ev_cas_fail      (ev_cas_fail),
    .ev_cas_discard   (ev_cas_discard),
    .busy             (busy)
  );

  // TEST SETTINGS
  string test_name = "random";
  int    seed = 1;
  int    lines_total = 1500;
  int    p_line = 60;
  int    p_ready = 70;
  int    p_wr_ready = 70;
  int    p_pass = 75;
  int    extra_max = 40;
  int    p_notice = 15;
  int    p_bogus = 2;
  int    p_dup = 10;
  int    reset_at = -1;
  int    reset_again = -1;
  int    quiet_len = 2048;
  int    run_limit = 60000;

  // RECORDS
  // Every line handed over is a record. The old location carries the record number and
  // the new granule its low bits, so requests and corrections name their record.
  logic [LINE_W-1:0]  r_line [MAXR];
  logic [LOC_W-1:0]   r_old [MAXR];
  logic [LOC_W-1:0]   r_new [MAXR];
  logic [SLOT_W-1:0]  r_slot [MAXR];
  logic [VSLOT_W-1:0] r_vslot [MAXR];
  logic               r_dest [MAXR];
  logic               r_stream [MAXR];
  int                 r_hand [MAXR];      // handshake cycle, -1 before
  int                 r_seen [MAXR];      // first cycle at the CAS pins, -1 before
  int                 r_notice [MAXR];    // first notice cycle, -1 none
  bit                 r_killed [MAXR];
  bit                 r_taken [MAXR];
  bit                 r_fail [MAXR];
  bit                 r_fixed [MAXR];
  bit                 r_done [MAXR];
  bit                 r_stale [MAXR];
  int                 records = 0;

  int                 live [64];
  int                 live_count = 0;

  // TRANSLATION MODEL
  int                 tr_rec [32];
  int                 tr_due [32];
  bit                 tr_pass [32];
  bit                 tr_busy [32];
  bit                 tr_stale [32];

  // EXPECTATIONS BY CYCLE
  int                 exp_pass_rec [RING];
  bit                 exp_discard [RING];
  int                 rsp_rec_seen [RING];
  bit                 rsp_pass_seen [RING];
  bit                 rsp_valid_seen [RING];
  bit                 rsp_bogus_seen [RING];
  bit                 quiet_seen [RING];
  bit                 rst_seen [RING];
  int                 fix_queue [$];
  int                 fix_taken [$];

  // STATE OF THE BENCH
  int                 cycle = 0;
  int                 errors = 0;
  int                 packer_rec [2] = '{-1, -1};
  int                 last_notice = -10;
  int                 handed = 0;
  int                 passes = 0;
  int                 fails = 0;
  int                 discards_expected = 0;
  int                 discards_seen = 0;
  int                 stale_discards = 0;
  int                 bogus_sent = 0;
  int                 last_stream = 1;
  bit                 pass_driven = 1'b0;
  int                 killed = 0;
  int                 window_start = 0;
  int                 window_handed = 0;
  bit                 stop_lines = 1'b0;
  bit                 prev_cas_wait = 1'b0;
  logic [4:0]         prev_tag;
  logic [LINE_W-1:0]  prev_line;
  logic [LOC_W-1:0]   prev_expected;
  logic [LOC_W-1:0]   prev_new;
  logic [SLOT_W-1:0]  prev_slot;
  bit                 prev_wr_wait = 1'b0;
  logic [ADDR_W-1:0]  prev_wr_addr;
  logic [BEAT_W-1:0]  prev_wr_data;
  logic [STRB_W-1:0]  prev_wr_strb;
  int                 reset_end = -1;
  int                 resets_done = 0;
  bit                 silent = 1'b0;
  bit                 forget = 1'b0;
  int                 quiet_end = -1;

  function automatic int chance(int percent);
    return (($urandom % 100) < percent) ? 1 : 0;
  endfunction

  function automatic void fail_check(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic void live_add(int k);
    live[live_count] = k;
    live_count++;
  endfunction

  function automatic void live_remove(int k);
    for (int i = 0; i < live_count; i++) begin
      if (live[i] == k) begin
        live[i] = live[live_count - 1];
        live_count--;
        return;
      end
    end
  endfunction

  function automatic int new_record(int stream);
    int k;
    k = records;
    records++;
    r_line[k]   = LINE_W'({$urandom, $urandom});
    if (live_count > 0 && chance(p_dup) == 1)
      r_line[k] = r_line[live[$urandom % live_count]];
    r_old[k]    = {k[23:0], 8'($urandom) & 8'hFE};
    r_new[k]    = {13'($urandom), k[15:0], 2'($urandom), 1'b0};
    r_slot[k]   = SLOT_W'($urandom);
    r_vslot[k]  = VSLOT_W'($urandom);
    r_dest[k]   = 1'($urandom);
    r_stream[k] = stream[0];
    r_hand[k]   = -1;
    r_seen[k]   = -1;
    r_notice[k] = -1;
    r_killed[k] = 1'b0;
    r_taken[k]  = 1'b0;
    r_fail[k]   = 1'b0;
    r_fixed[k]  = 1'b0;
    r_done[k]   = 1'b0;
    r_stale[k]  = 1'b0;
    return k;
  endfunction

  function automatic void resolve(int k);
    if (r_done[k])
      fail_check($sformatf("record %0d resolved twice", k));
    r_done[k] = 1'b1;
    live_remove(k);
  endfunction

  // SETTINGS BY TEST
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int t = 0; t < 32; t++)
      tr_busy[t] = 1'b0;
    for (int i = 0; i < RING; i++) begin
      exp_pass_rec[i] = -1;
      exp_discard[i] = 1'b0;
      rsp_valid_seen[i] = 1'b0;
    end

    if (test_name == "notice") begin
      lines_total = 1200;
      p_ready = 35;
      p_notice = 45;
      p_dup = 25;
      p_line = 80;
    end else if (test_name == "reset") begin
      lines_total = 2400;
      reset_at = 800;
      reset_again = 1600;
    end else if (test_name == "throughput") begin
      lines_total = 3000;
      p_line = 100;
      p_ready = 100;
      p_wr_ready = 100;
      p_pass = 100;
      extra_max = 0;
      p_notice = 0;
      p_bogus = 0;
      p_dup = 0;
    end else if (test_name != "random") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    $display("test %s seed %0d entries %0d", test_name, seed, ENTRIES);
  end

  // OBSERVE: every port value of the cycle that ends at this edge
  task automatic observe();
    int k;
    int slot_in_ring;
    int lane;
    logic [63:0] entry;

    slot_in_ring = cycle % RING;
    quiet_seen[slot_in_ring] = quiet;
    rst_seen[slot_in_ring] = rst;

    // unknown values on control outputs
    if (cycle > 1 && ($isunknown(sw_ready) || $isunknown(cas_req_valid) || $isunknown(wr_valid) ||
        $isunknown(res_valid) || $isunknown(line_done_valid) || $isunknown(ev_line_moved) ||
        $isunknown(ev_cas_fail) || $isunknown(ev_cas_discard) || $isunknown(busy)))
      fail_check("unknown control output");

    // nothing taken or issued in reset or in the quiet window
    if ((rst || quiet) && (sw_ready != 2'b00))
      fail_check("sw_ready in reset or quiet window");
    if (quiet && !rst && cas_req_valid)
      fail_check("CAS request in the quiet window");

    // lines handed over
    for (int s = 0; s < 2; s++) begin
      if (sw_valid[s] && sw_ready[s]) begin
        k = packer_rec[s];
        r_hand[k] = cycle;
        live_add(k);
        packer_rec[s] = -1;
        handed++;
        if (cycle >= window_start)
          window_handed++;
      end
    end
    if (sw_ready == 2'b11)
      fail_check("both packers taken in one cycle");
    if (sw_valid == 2'b11 && sw_ready != 2'b00) begin
      if (sw_ready[last_stream])
        fail_check("the packer taken last was preferred again");
    end
    if (sw_valid[0] && sw_ready[0])
      last_stream = 0;
    if (sw_valid[1] && sw_ready[1])
      last_stream = 1;

    // CAS requests at the pins
    if (cas_req_valid && !rst) begin
      k = int'(cas_req_expected >> 8);
      if (k >= records || r_hand[k] < 0 || r_done[k]) begin
        fail_check($sformatf("CAS request for no pending record (%0d)", k));
      end else begin
        if (cas_req_line != r_line[k] || cas_req_new != r_new[k] || cas_req_slot != r_slot[k] ||
            cas_req_expected != r_old[k])
          fail_check($sformatf("CAS request fields of record %0d", k));
        if (r_seen[k] < 0) begin
          r_seen[k] = cycle;
          if (r_killed[k])
            fail_check($sformatf("record %0d issued after its notice", k));
        end
        if (prev_cas_wait && (cas_req_tag != prev_tag || cas_req_line != prev_line ||
            cas_req_expected != prev_expected || cas_req_new != prev_new || cas_req_slot != prev_slot))
          fail_check("CAS request changed before it was taken");
        if (cas_req_ready) begin
          if (int'(cas_req_tag) >= ENTRIES)
            fail_check("CAS tag out of range");
          if (tr_busy[cas_req_tag])
            fail_check($sformatf("CAS tag %0d reused while outstanding", cas_req_tag));
          if (r_taken[k])
            fail_check($sformatf("record %0d issued twice", k));
          r_taken[k] = 1'b1;
          tr_busy[cas_req_tag]  = 1'b1;
          tr_stale[cas_req_tag] = 1'b0;
          tr_rec[cas_req_tag]   = k;
          tr_due[cas_req_tag]   = cycle + ROUND_TRIP + ((extra_max > 0) ? int'($urandom % (extra_max + 1)) : 0);
          tr_pass[cas_req_tag]  = (chance(p_pass) == 1) && !(r_notice[k] >= 0 && r_notice[k] <= cycle);
        end
      end
    end else if (prev_cas_wait && !rst) begin
      fail_check("CAS valid dropped before it was taken");
    end
    prev_cas_wait = cas_req_valid && !cas_req_ready && !rst;
    prev_tag      = cas_req_tag;
    prev_line     = cas_req_line;
    prev_expected = cas_req_expected;
    prev_new      = cas_req_new;
    prev_slot     = cas_req_slot;

    // notices: after the handshakes and requests of this cycle
    if (cmp_valid) begin
      for (int i = 0; i < live_count; i++) begin
        k = live[i];
        if (r_old[k] == cmp_loc) begin
          if (r_notice[k] < 0)
            r_notice[k] = cycle;
          if (r_seen[k] < 0 && !r_killed[k]) begin
            r_killed[k] = 1'b1;
            r_fail[k] = 1'b1;
            killed++;
          end
        end
      end
    end

    // responses at the pins: judged in the next cycle, seen at the outputs in the one after
    // The response register loads in reset too, so a response in the last reset cycle is
    // judged in the first cycle after it. One in any earlier reset cycle is lost.
    rsp_valid_seen[slot_in_ring] = cas_rsp_valid;
    rsp_bogus_seen[slot_in_ring] = 1'b0;
    rsp_rec_seen[slot_in_ring]   = -1;
    if (cas_rsp_valid) begin
      if (int'(cas_rsp_tag) >= ENTRIES || !tr_busy[cas_rsp_tag] || tr_stale[cas_rsp_tag]) begin
        rsp_bogus_seen[slot_in_ring] = 1'b1;
      end else begin
        rsp_rec_seen[slot_in_ring]  = tr_rec[cas_rsp_tag];
        rsp_pass_seen[slot_in_ring] = cas_rsp_pass;
      end
      if (int'(cas_rsp_tag) < ENTRIES)
        tr_busy[cas_rsp_tag] = 1'b0;
    end
    begin
      int prev_slot_ring;
      int next_ring;
      prev_slot_ring = (cycle + RING - 1) % RING;
      next_ring = (cycle + 1) % RING;
      exp_pass_rec[next_ring] = -1;
      exp_discard[next_ring] = 1'b0;
      if (cycle > 0 && rsp_valid_seen[prev_slot_ring] && !rst) begin
        k = rsp_rec_seen[prev_slot_ring];
        if (quiet || rsp_bogus_seen[prev_slot_ring] || k < 0) begin
          exp_discard[next_ring] = 1'b1;
          discards_expected++;
        end else if (rsp_pass_seen[prev_slot_ring]) begin
          exp_pass_rec[next_ring] = k;
        end else begin
          r_fail[k] = 1'b1;
        end
      end
    end

    // results, from the first cycle after the first reset edge
    if (cycle > 0 && ev_cas_discard !== exp_discard[slot_in_ring])
      fail_check($sformatf("discard pulse %0b, expected %0b", ev_cas_discard, exp_discard[slot_in_ring]));
    if (ev_cas_discard)
      discards_seen++;
    if (line_done_valid !== (|res_valid) || res_valid == 2'b11)
      fail_check("result pulses disagree");
    if (ev_line_moved !== (line_done_valid && res_pass) || ev_cas_fail !== (line_done_valid && !res_pass))
      fail_check("event pulses disagree with the result");
    if (exp_pass_rec[slot_in_ring] >= 0 && !(line_done_valid && res_pass))
      fail_check("pass result missing two cycles after its response");
    if (fix_taken.size() > 0 && cycle > fix_taken[0] && !line_done_valid)
      fail_check("fail result not reported in the first cycle free of passes");
    if (line_done_valid) begin
      if (res_pass) begin
        k = exp_pass_rec[slot_in_ring];
        if (k < 0) begin
          fail_check("pass result with no response");
        end else begin
          passes++;
          resolve(k);
        end
      end else if (fix_queue.size() == 0) begin
        fail_check("fail result with no correction written");
        k = -1;
      end else begin
        k = fix_queue.pop_front();
        void'(fix_taken.pop_front());
        fails++;
        resolve(k);
      end
      if (k >= 0 && (res_valid[r_stream[k]] !== 1'b1 || res_dest !== r_dest[k] ||
          res_size_m1 !== r_new[k][2:1] || line_done_slot !== r_vslot[k]))
        fail_check($sformatf("result fields of record %0d", k));
    end

    // corrections
    if (wr_valid && !rst) begin
      if (prev_wr_wait && (wr_addr != prev_wr_addr || wr_data != prev_wr_data || wr_strb != prev_wr_strb))
        fail_check("correction changed before it was taken");
      if (wr_ready) begin
        lane = -1;
        for (int l = 0; l < 8; l++)
          if (wr_strb == (64'hFF << (8 * l)))
            lane = l;
        if (lane < 0) begin
          fail_check("correction strobes are not one entry");
        end else begin
          entry = wr_data[64 * lane +: 64];
          k = -1;
          for (int i = 0; i < live_count; i++)
            if (r_new[live[i]][18:3] == entry[46:31] && r_line[live[i]] == entry[30:0])
              k = live[i];
          if (k < 0) begin
            fail_check("correction for no pending record");
          end else begin
            if (!r_fail[k] || r_fixed[k])
              fail_check($sformatf("correction of record %0d not expected", k));
            if (entry != rmap_pack(r_line[k], r_new[k][18:3], r_new[k][2:1], 1'b0, 1'b1, 1'b0))
              fail_check($sformatf("correction entry of record %0d", k));
            if (lane != int'(r_slot[k][2:0]) ||
                wr_addr != RMAP_BASE + {8'd0, r_new[k][31:19], r_slot[k][13:3]})
              fail_check($sformatf("correction address of record %0d", k));
            r_fixed[k] = 1'b1;
            fix_queue.push_back(k);
            fix_taken.push_back(cycle);
          end
        end
      end
    end else if (prev_wr_wait && !rst) begin
      fail_check("correction valid dropped before it was taken");
    end
    prev_wr_wait = wr_valid && !wr_ready && !rst;
    prev_wr_addr = wr_addr;
    prev_wr_data = wr_data;
    prev_wr_strb = wr_strb;

    // mid-traffic reset: once this cycle is judged, the bench forgets its pending lines,
    // and every response still due is stale and must be discarded
    if (forget && rst) begin
      forget = 1'b0;
      for (int i = 0; i < live_count; i++) begin
        r_stale[live[i]] = 1'b1;
        r_done[live[i]] = 1'b1;
      end
      live_count = 0;
      fix_queue.delete();
      fix_taken.delete();
      for (int t = 0; t < 32; t++)
        if (tr_busy[t])
          tr_stale[t] = 1'b1;
      for (int i = 0; i < RING; i++) begin
        exp_pass_rec[i] = -1;
        exp_discard[i] = 1'b0;
      end
      for (int s = 0; s < 2; s++)
        if (packer_rec[s] >= 0) begin
          r_done[packer_rec[s]] = 1'b1;
          packer_rec[s] = -1;
        end
      prev_cas_wait = 1'b0;
      prev_wr_wait = 1'b0;
      last_stream = 1;
    end

  endtask

  // The first cycle shows the state from before the first reset edge.
  always @(posedge clk) begin
    if (cycle > 0)
      observe();
    cycle++;
  end

  // DRIVE: inputs of the next cycle
  always @(negedge clk) begin
    int best;
    int k;

    // reset and quiet window
    if (cycle < 8) begin
      rst = 1'b1;
    end else if (reset_at > 0 && handed >= reset_at && !rst && !quiet) begin
      // Mid-traffic resets. The packers keep offering lines through the first quiet
      // window; after the second they are silent until it has ended, so that the clock
      // gate alone must carry the response that arrives in its last cycle.
      resets_done++;
      reset_at = (resets_done == 1) ? reset_again : -1;
      silent = (resets_done == 2);
      reset_end = cycle + 8;
      quiet_end = reset_end + quiet_len;
      rst = 1'b1;
      quiet = 1'b1;
      forget = 1'b1;
    end else if (reset_end >= 0 && cycle < reset_end) begin
      rst = 1'b1;
    end else begin
      rst = 1'b0;
      if (quiet_end >= 0 && cycle >= quiet_end)
        quiet = 1'b0;
    end

    // packers: a line stays offered until it is taken
    for (int s = 0; s < 2; s++) begin
      if (packer_rec[s] < 0 && !stop_lines && records < MAXR - 2 && handed + (packer_rec[1 - s] >= 0) < lines_total &&
          (chance(p_line) == 1 || cycle == 8) && !(silent && cycle < quiet_end + 4)) begin
        packer_rec[s] = new_record(s);
      end
      k = packer_rec[s];
      sw_valid[s] = (k >= 0);
      if (k >= 0) begin
        sw_line[s]    = r_line[k];
        sw_old_loc[s] = r_old[k];
        sw_new_loc[s] = r_new[k];
        sw_slot[s]    = r_slot[k];
        sw_vslot[s]   = r_vslot[k];
        sw_dest[s]    = r_dest[k];
      end
    end

    // translation block: one response a cycle, the earliest due first
    best = -1;
    for (int t = 0; t < 32; t++)
      if (tr_busy[t] && tr_due[t] <= cycle && (best < 0 || tr_due[t] < tr_due[best]))
        best = t;
    cas_rsp_valid = 1'b0;
    if (best >= 0) begin
      cas_rsp_valid = 1'b1;
      cas_rsp_tag   = 5'(best);
      cas_rsp_pass  = tr_pass[best];
      if (tr_stale[best] && !rst)
        stale_discards++;
    end else if (cycle > 8 && !rst && (busy || sw_valid != 2'b00 || quiet) &&
                 (chance(p_bogus) == 1 || cycle == quiet_end - 1) || rst && cycle == reset_end - 1) begin
      // a tag beyond the entries, or one of a free entry while no line can take it; only
      // while the unit is clocked, since a gated unit sees no response, and in the last
      // cycle of a mid-traffic reset, whose response must be discarded and counted
      cas_rsp_tag = 5'(ENTRIES + ($urandom % (32 - ENTRIES)));
      if (sw_valid == 2'b00 && chance(50) == 1) begin
        for (int t = 0; t < ENTRIES; t++)
          if (!dut.used_q[t])
            cas_rsp_tag = 5'(t);
      end else if (chance(50) == 1) begin
        // an entry that waits for its correction awaits no response
        for (int t = 0; t < ENTRIES; t++)
          if (dut.fix_q[t] || (dut.fix_entry_q[t] && dut.fix_state_q != 2'd0))
            cas_rsp_tag = 5'(t);
      end
      cas_rsp_valid = 1'b1;
      cas_rsp_pass  = 1'($urandom);
      bogus_sent++;
    end

    cas_req_ready = (chance(p_ready) == 1);
    wr_ready = (chance(p_wr_ready) == 1);

    // While draining, corrections are taken only in the cycle in which a pass is
    // reported, until no response is due, so a fail report waits behind the last pass.
    if (stop_lines) begin
      wr_ready = 1'b1;
      for (int t = 0; t < 32; t++)
        if (tr_busy[t])
          wr_ready = pass_driven;
    end
    pass_driven = cas_rsp_valid && cas_rsp_pass && best >= 0 && !tr_stale[best];

    // notices, at most one every two cycles: pending lines, lines being handed over, or others
    cmp_valid = 1'b0;
    if (cycle - last_notice >= 2 && chance(p_notice) == 1) begin
      cmp_valid = 1'b1;
      last_notice = cycle;
      cmp_loc = LOC_W'({$urandom, $urandom});
      if (live_count > 0 && chance(60) == 1)
        cmp_loc = r_old[live[$urandom % live_count]];
      else if (packer_rec[0] >= 0 && chance(50) == 1)
        cmp_loc = r_old[packer_rec[0]];
      else if (packer_rec[1] >= 0 && chance(50) == 1)
        cmp_loc = r_old[packer_rec[1]];
    end
  end

  // RUN AND FINAL CHECKS
  initial begin
    int drained_at;
    int window_cycles;
    real rate;
    drained_at = -1;
    window_start = 1000;

    while (cycle < run_limit) begin
      @(posedge clk);
      // Lines come in bursts, one for each entry freed in a 34-cycle entry life, so the
      // window is a whole number of entry lives.
      if (test_name == "throughput" && cycle == window_start + 59 * (ROUND_TRIP + 2)) begin
        window_cycles = cycle - window_start;
        rate = real'(window_handed) / real'(window_cycles);
        $display("FIGURE swap_entries %0d", ENTRIES);
        $display("FIGURE cycles_per_line %0.3f", real'(window_cycles) / real'(window_handed));
        if (rate < 0.5)
          fail_check($sformatf("%0d lines in %0d cycles, below one line every two cycles", window_handed, window_cycles));
        stop_lines = 1'b1;
      end
      if (handed >= lines_total && packer_rec[0] < 0 && packer_rec[1] < 0)
        stop_lines = 1'b1;
      if (stop_lines && live_count == 0 && fix_queue.size() == 0 && !busy && !rst && !quiet) begin
        drained_at = cycle;
        break;
      end
    end

    repeat (40) @(posedge clk);

    if (drained_at < 0)
      fail_check($sformatf("not drained after %0d cycles: %0d pending", run_limit, live_count));
    for (int k = 0; k < records; k++)
      if (r_hand[k] >= 0 && !r_done[k])
        fail_check($sformatf("record %0d never resolved", k));
    if (discards_seen != discards_expected)
      fail_check($sformatf("%0d discards seen, %0d expected", discards_seen, discards_expected));
    if (test_name == "reset" && stale_discards == 0)
      fail_check("no stale response reached the quiet window");
    if (test_name == "notice" && fails == 0)
      fail_check("no swap was dropped or failed");

    $display("handed %0d passes %0d fails %0d killed %0d discards %0d (stale %0d, bogus %0d) cycles %0d",
             handed, passes, fails, killed, discards_seen, stale_discards, bogus_sent, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
