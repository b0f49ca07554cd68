// Unit testbench of the liveness unit: notices, bank pipelines, ranker port and victim life.
`timescale 1ns/1ps
module sc_liveness_tb;

  import sc_pkg::*;

  // CLOCKS
  // clk_vict is modelled as a latch-based clock gate on vict_busy, so a victim register
  // that changes in a cycle with the enable low is caught.
  logic clk = 1'b0;
  logic clk_core;
  logic clk_vict;
  logic vict_enable;

  always #0.5 clk = !clk;

  // DUT PORTS
  logic                      rst;
  logic                      ntc_valid;
  logic [LINE_W-1:0]         ntc_line;
  logic [LOC_W-1:0]          ntc_location;
  logic [SLOT_W-1:0]         ntc_slot;
  logic                      cmp_valid;
  logic [LOC_W-1:0]          cmp_loc;
  logic                      cmd_valid;
  logic                      cmd_ready;
  logic [2:0]                cmd_op;
  logic [SEG_W-1:0]          cmd_seg;
  logic [ENTRY_W-1:0]        cmd_data;
  logic                      tbl_rd_valid;
  logic [ENTRY_W-1:0]        tbl_rd_data;
  logic                      init_busy;
  logic                      table_closed;
  logic [EPOCH_W-1:0]        cur_epoch;
  logic [EPOCH_W-1:0]        cfg_cold_age;
  logic [15:0]               cfg_drain;
  logic                      rank_valid;
  logic                      rank_ready;
  logic                      rank_kind;
  logic [SEG_W-1:0]          rank_seg;
  logic [3:0]                rank_bucket;
  logic                      rank_rsp_valid;
  logic [ENTRY_W-1:0]        rank_rsp_entry;
  logic                      rank_rsp_nominated;
  logic                      slot_free;
  logic                      vict_valid;
  logic                      vict_ready;
  logic [VSLOT_W-1:0]        vict_slot;
  logic [SEG_W-1:0]          vict_seg;
  logic                      vict_cold;
  logic [LCOUNT_W-1:0]       vict_lines;
  logic                      map_done_valid;
  logic [VSLOT_W-1:0]        map_done_slot;
  logic                      line_add_valid;
  logic [VSLOT_W-1:0]        line_add_slot;
  logic                      line_done_valid;
  logic [VSLOT_W-1:0]        line_done_slot;
  logic                      bm_rd_valid;
  logic                      bm_rd_ready;
  logic [VSLOT_W-1:0]        bm_rd_slot;
  logic [7:0]                bm_rd_word;
  logic                      bm_rsp_valid;
  logic [63:0]               bm_rsp_data;
  logic                      bm_clr_valid;
  logic [VSLOT_W-1:0]        bm_clr_slot;
  logic [7:0]                bm_clr_word;
  logic [5:0]                bm_clr_bit;
  logic [1:0]                tb_valid;
  logic [1:0]                tb_ready;
  logic [1:0]                tb_op;
  logic [1:0][SEG_W-1:0]     tb_seg;
  logic [1:0][GCOUNT_W-1:0]  tb_gran;
  logic [1:0][LCOUNT_W-1:0]  tb_lines;
  logic                      rel_valid;
  logic                      rel_ready;
  logic [SEG_W-1:0]          rel_seg;
  logic [3:0]                victims_active;
  logic                      sweep_busy;
  logic                      vict_busy;
  logic                      ev_notice;
  logic                      ev_notice_drop;
  logic                      ev_victim_rel;
  logic                      slot_swept;

  always @(clk or vict_busy) begin
    if (!clk)
      vict_enable = vict_busy;
  end

  assign clk_core = clk;
  assign clk_vict = clk && vict_enable;

  sc_liveness dut (.*);

  // BOOKKEEPING
  int now = 0;
  int errors = 0;

  always @(posedge clk) now <= now + 1;

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", now, what);
  endtask

  // Stimulus changes 0.1 ns after a rising edge, and handshakes are sampled at the
  // falling edge before the rising edge that completes them.
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // Table model: exact for operations that commute; directed tests check the others.
  logic [ENTRY_W-1:0] model [8192];

  // Indices go through a typed argument: one simulator mishandles a size cast used as
  // an array index.
  function automatic logic [ENTRY_W-1:0] model_at(input logic [SEG_W-1:0] seg);
    return model[seg];
  endfunction

  task automatic set_model(input logic [SEG_W-1:0] seg, input logic [ENTRY_W-1:0] value);
    model[seg] = value;
  endtask

  function automatic logic [ENTRY_W-1:0] minus_notice(input logic [ENTRY_W-1:0] e, input int size_m1);
    logic [ENTRY_W-1:0] r;
    r = e;
    r[16:0] = e[16:0] - 17'(size_m1 + 1);
    r[31:17] = e[31:17] - 15'd1;
    return r;
  endfunction

  function automatic logic [ENTRY_W-1:0] plus_counts(input logic [ENTRY_W-1:0] e, input int gran, input int lines);
    logic [ENTRY_W-1:0] r;
    r = e;
    r[16:0] = e[16:0] + 17'(gran);
    r[31:17] = e[31:17] + 15'(lines);
    return r;
  endfunction

  // ===================================================================================
  // NOTICE DRIVER
  // ===================================================================================

  typedef struct {
    logic [SEG_W-1:0]  seg;
    logic [SLOT_W-1:0] slot;
    int                size_m1;
    logic [LINE_W-1:0] line;
    logic [LOC_W-1:0]  loc;
    bit                lost;   // dropped by the unit on purpose (full buffer in INIT)
    bit                taken;
  } notice_t;

  notice_t notice_plan [int];   // keyed by the cycle the notice is at the pins
  notice_t notice_pins [int];
  int      notices_taken = 0;
  int      notices_dropped = 0;
  int      notice_events = 0;
  int      drop_events = 0;
  int      live_slot_of [8192];
  bit      apply_to_model = 1'b1;

  task automatic plan_notice(input int at, input logic [SEG_W-1:0] seg, input logic [SLOT_W-1:0] slot,
                             input int size_m1, input bit lost = 1'b0);
    notice_t n;
    if (at < now + 2)
      $fatal(1, "notice planned too late");
    if (notice_plan.exists(at))
      $fatal(1, "two notices planned for cycle %0d", at);
    n.seg = seg;
    n.slot = slot;
    n.size_m1 = size_m1;
    n.line = 31'($urandom);
    n.loc = loc_pack(seg, 16'($urandom), 2'(size_m1));
    n.lost = lost;
    n.taken = 1'b0;
    notice_plan[at] = n;
  endtask

  always @(posedge clk) begin
    notice_t n;
    if (notice_plan.exists(now + 1)) begin
      n = notice_plan[now + 1];
      notice_plan.delete(now + 1);
      n.taken = !(notice_pins.exists(now) && notice_pins[now].taken);
      notice_pins[now + 1] = n;
      ntc_valid <= 1'b1;
      ntc_line <= n.line;
      ntc_location <= n.loc;
      ntc_slot <= n.slot;
      if (n.taken) begin
        notices_taken++;
        if (n.lost)
          notices_dropped++;
        else if (apply_to_model)
          model[n.seg] = minus_notice(model[n.seg], n.size_m1);
      end else begin
        notices_dropped++;
      end
    end else begin
      ntc_valid <= 1'b0;
      ntc_line <= 31'($urandom);
      ntc_location <= $urandom;
      ntc_slot <= 14'($urandom);
    end
  end

  // ===================================================================================
  // PULSE DRIVERS
  // ===================================================================================

  int add_plan [int];
  int done_plan [int];
  int map_done_plan [int];

  task automatic plan_add(input int at, input int slot);
    if (at < now + 2 || add_plan.exists(at))
      $fatal(1, "line add planned badly at %0d", at);
    add_plan[at] = slot;
  endtask

  task automatic plan_done(input int at, input int slot);
    if (at < now + 2 || done_plan.exists(at))
      $fatal(1, "line done planned badly at %0d", at);
    done_plan[at] = slot;
  endtask

  task automatic plan_map_done(input int at, input int slot);
    if (at < now + 2 || map_done_plan.exists(at))
      $fatal(1, "map done planned badly at %0d", at);
    map_done_plan[at] = slot;
  endtask

  always @(posedge clk) begin
    line_add_valid <= add_plan.exists(now + 1);
    line_add_slot <= add_plan.exists(now + 1) ? 3'(add_plan[now + 1]) : 3'($urandom);
    line_done_valid <= done_plan.exists(now + 1);
    line_done_slot <= done_plan.exists(now + 1) ? 3'(done_plan[now + 1]) : 3'($urandom);
    map_done_valid <= map_done_plan.exists(now + 1);
    map_done_slot <= map_done_plan.exists(now + 1) ? 3'(map_done_plan[now + 1]) : 3'($urandom);
  end

  // ===================================================================================
  // HANDSHAKE DRIVERS
  // ===================================================================================

  logic [ENTRY_W-1:0] read_queue [$];
  int                 cmd_wait_max = 0;

  task automatic cmd_issue(input logic [2:0] op, input logic [SEG_W-1:0] seg, input logic [ENTRY_W-1:0] data);
    int start;
    start = now;
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_seg = seg;
    cmd_data = data;
    forever begin
      @(negedge clk);
      if (cmd_ready)
        break;
      cycles(1);
    end
    cycles(1);
    cmd_valid = 1'b0;
    if (now - start > cmd_wait_max)
      cmd_wait_max = now - start;
  endtask

  task automatic cmd_read(input logic [SEG_W-1:0] seg, output logic [ENTRY_W-1:0] data);
    cmd_issue(OP_READ, seg, '0);
    while (read_queue.size() == 0)
      cycles(1);
    data = read_queue.pop_front();
  endtask

  task automatic check_entry(input logic [SEG_W-1:0] seg, input logic [ENTRY_W-1:0] expected, input string what);
    logic [ENTRY_W-1:0] data;
    cmd_read(seg, data);
    if (data !== expected)
      fail($sformatf("%s: segment %0d reads %h, expected %h", what, seg, data, expected));
  endtask

  task automatic write_entry(input logic [SEG_W-1:0] seg, input logic [ENTRY_W-1:0] value);
    cmd_issue(OP_WRITE, seg, value);
    model[seg] = value;
  endtask

  typedef struct {
    logic [ENTRY_W-1:0] entry;
    logic               nominated;
  } rank_rsp_t;

  rank_rsp_t        rank_rsps [$];
  int               rank_handshakes [$];
  logic [SEG_W-1:0] rank_segs [$];

  task automatic rank_issue(input logic kind, input logic [SEG_W-1:0] seg, input logic [3:0] bucket);
    rank_valid = 1'b1;
    rank_kind = kind;
    rank_seg = seg;
    rank_bucket = bucket;
    forever begin
      @(negedge clk);
      if (rank_ready)
        break;
      cycles(1);
    end
    cycles(1);
    rank_valid = 1'b0;
  endtask

  task automatic rank_op(input logic kind, input logic [SEG_W-1:0] seg, input logic [3:0] bucket,
                         output rank_rsp_t rsp);
    int count_before;
    count_before = rank_rsps.size();
    rank_issue(kind, seg, bucket);
    for (int i = 0; i < 4 && rank_rsps.size() == count_before; i++)
      cycles(1);
    if (rank_rsps.size() != count_before + 1)
      fail("no ranker response after the request");
    rsp = rank_rsps.pop_back();
  endtask

  task automatic tb_issue(input int k, input logic op, input logic [SEG_W-1:0] seg, input int gran, input int lines);
    tb_valid[k] = 1'b1;
    tb_op[k] = op;
    tb_seg[k] = seg;
    tb_gran[k] = 17'(gran);
    tb_lines[k] = 15'(lines);
    forever begin
      @(negedge clk);
      if (tb_ready[k])
        break;
      cycles(1);
    end
    cycles(1);
    tb_valid[k] = 1'b0;
  endtask

  // ===================================================================================
  // VICTIM AND BITMAP MODEL
  // ===================================================================================

  typedef struct {
    int slot;
    int word;
    int bit_index;
    int deadline;
  } clear_t;

  typedef struct {
    int                  slot;
    logic [SEG_W-1:0]    seg;
    logic                cold;
    logic [LCOUNT_W-1:0] lines;
  } victim_t;

  logic [63:0] bitmap [8][256];
  clear_t      clears [$];
  int          clear_latency_max = 0;
  victim_t     victims_expected [$];
  int          slot_count [8];
  bit          slot_taken [8];
  logic [SEG_W-1:0] releases_expected [$];
  logic [SEG_W-1:0] victim_seg_of_slot [8];
  int          releases_seen = 0;
  int          release_events = 0;
  int          swept_events = 0;
  bit          rel_ready_on = 1'b1;

  // Extractor reader and its held word
  bit          reader_on = 1'b0;
  int          reader_slot = 0;
  int          reader_words = 1;
  bit          pending_valid = 1'b0;
  int          pending_slot;
  int          pending_word;
  bit          held_valid = 1'b0;
  int          held_slot;
  int          held_word;
  logic [63:0] held_data;
  int          reads_done = 0;

  function automatic int lowest_free_slot();
    for (int v = 0; v < 8; v++) begin
      if (!slot_taken[v])
        return v;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      bm_rd_valid <= 1'b0;
    end else if (reader_on && (!bm_rd_valid || bm_rd_ready)) begin
      bm_rd_valid <= 1'b1;
      bm_rd_slot <= 3'(reader_slot);
      bm_rd_word <= 8'($urandom_range(reader_words - 1, 0));
    end else if (!reader_on && bm_rd_ready) begin
      bm_rd_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst)
      rel_ready <= 1'b0;
    else
      rel_ready <= rel_ready_on;
    if (rst)
      vict_ready <= 1'b0;
    else
      vict_ready <= $urandom_range(3, 0) != 0;
  end

  // ===================================================================================
  // MONITOR
  // ===================================================================================

  bit checking = 1'b0;
  int table_closed_events = 0;

  always @(posedge clk) begin
    notice_t n;
    rank_rsp_t rsp;
    victim_t vict;
    bit found;

    if (!rst && checking) begin
      // Notice events and the swap compare
      if (ev_notice)
        notice_events++;
      if (ev_notice_drop)
        drop_events++;
      if (table_closed)
        table_closed_events++;
      if (notice_pins.exists(now - 2) && notice_pins[now - 2].taken) begin
        n = notice_pins[now - 2];
        if (!cmp_valid || cmp_loc !== n.loc)
          fail("cmp_valid or cmp_loc does not follow a taken notice");
      end else if (cmp_valid) begin
        fail("cmp_valid without a taken notice");
      end

      // Ranker responses exactly two cycles after their handshake; a nomination makes
      // the segment live for notices from this cycle on.
      if (rank_rsp_valid) begin
        if (rank_handshakes.size() == 0 || rank_handshakes[0] != now - 2) begin
          fail("ranker response not two cycles after its request");
        end else begin
          void'(rank_handshakes.pop_front());
          rsp.entry = rank_rsp_entry;
          rsp.nominated = rank_rsp_nominated;
          rank_rsps.push_back(rsp);
          vict.seg = rank_segs.pop_front();
          if (rank_rsp_nominated) begin
            vict.slot = lowest_free_slot();
            vict.cold = 5'(cur_epoch - ent_epoch(rank_rsp_entry)) > cfg_cold_age;
            vict.lines = ent_lines(rank_rsp_entry);
            if (vict.slot < 0) begin
              fail("nomination with every slot taken");
            end else begin
              slot_taken[vict.slot] = 1'b1;
              live_slot_of[vict.seg] = vict.slot;
              victim_seg_of_slot[vict.slot] = vict.seg;
              victims_expected.push_back(vict);
            end
          end
        end
      end
      if (rank_valid && rank_ready) begin
        rank_handshakes.push_back(now);
        rank_segs.push_back(rank_seg);
      end

      // Table reads
      if (tbl_rd_valid)
        read_queue.push_back(tbl_rd_data);

      // Bitmap clears: each expected one lands by its deadline and nothing else lands
      if (bm_clr_valid) begin
        int index;
        found = 1'b0;
        index = 0;
        foreach (clears[i]) begin
          if (!found && clears[i].slot == int'(bm_clr_slot) && clears[i].word == int'(bm_clr_word)
              && clears[i].bit_index == int'(bm_clr_bit)) begin
            index = i;
            found = 1'b1;
          end
        end
        if (found) begin
          if (now - (clears[index].deadline - 5) > clear_latency_max)
            clear_latency_max = now - (clears[index].deadline - 5);
          bitmap[clears[index].slot][clears[index].word][clears[index].bit_index] = 1'b0;
          clears.delete(index);
        end else
          fail($sformatf("unexpected bitmap clear slot %0d word %0d bit %0d", bm_clr_slot, bm_clr_word, bm_clr_bit));
      end
      foreach (clears[i]) begin
        if (clears[i].deadline < now)
          fail($sformatf("bitmap clear of slot %0d word %0d missed its bound", clears[i].slot, clears[i].word));
      end
      for (int i = clears.size() - 1; i >= 0; i--) begin
        if (clears[i].deadline < now)
          clears.delete(i);
      end

      // Notices reach the compare in cycle 1 after their port register
      if (notice_pins.exists(now - 2) && notice_pins[now - 2].taken) begin
        n = notice_pins[now - 2];
        if (live_slot_of[n.seg] >= 0) begin
          clear_t c;
          c.slot = live_slot_of[n.seg];
          c.word = int'(n.slot[13:6]);
          c.bit_index = int'(n.slot[5:0]);
          c.deadline = now - 1 + 5;
          clears.push_back(c);
        end
      end

      // Extractor view: the held word always equals the bitmap model
      if (pending_valid && !bm_rsp_valid)
        fail("bitmap response missing");
      if (!pending_valid && bm_rsp_valid)
        fail("bitmap response without a read");
      if (pending_valid && bm_rsp_valid) begin
        held_valid = 1'b1;
        held_slot = pending_slot;
        held_word = pending_word;
        held_data = bm_rsp_data;
        if (bm_clr_valid && int'(bm_clr_slot) == held_slot && int'(bm_clr_word) == held_word)
          held_data[bm_clr_bit] = 1'b0;
        reads_done++;
      end else if (held_valid && bm_clr_valid && int'(bm_clr_slot) == held_slot && int'(bm_clr_word) == held_word) begin
        held_data[bm_clr_bit] = 1'b0;
      end
      if (held_valid && held_data !== bitmap[held_slot][held_word])
        fail($sformatf("held bitmap word slot %0d word %0d is %h, model %h", held_slot, held_word,
                       held_data, bitmap[held_slot][held_word]));
      pending_valid = bm_rd_valid && bm_rd_ready;
      pending_slot = int'(bm_rd_slot);
      pending_word = int'(bm_rd_word);

      // Victims towards the extractor
      if (vict_valid && vict_ready) begin
        vict.slot = int'(vict_slot);
        vict.seg = vict_seg;
        vict.cold = vict_cold;
        vict.lines = vict_lines;
        if (victims_expected.size() == 0) begin
          fail("victim handed on without a nomination");
        end else begin
          victim_t e;
          e = victims_expected.pop_front();
          if (e.slot != vict.slot || e.seg != vict.seg || e.cold != vict.cold || e.lines != vict.lines)
            fail($sformatf("victim slot %0d seg %0d cold %0d lines %0d, expected slot %0d seg %0d cold %0d lines %0d",
                           vict.slot, vict.seg, vict.cold, vict.lines, e.slot, e.seg, e.cold, e.lines));
        end
      end

      // Slot counts
      if (line_add_valid)
        slot_count[line_add_slot]++;
      if (line_done_valid)
        slot_count[line_done_slot]--;

      // Releases
      if (rel_valid && rel_ready) begin
        releases_seen++;
        if (releases_expected.size() == 0 || releases_expected[0] != rel_seg)
          fail($sformatf("release of segment %0d not expected", rel_seg));
        if (releases_expected.size() != 0)
          void'(releases_expected.pop_front());
      end
      if (ev_victim_rel)
        release_events++;
      if (slot_swept)
        swept_events++;
    end
  end

  // Takes segment seg as a victim; the entry must be CLOSED in bucket bucket.
  task automatic nominate(input logic [SEG_W-1:0] seg, input logic [3:0] bucket, output int slot);
    rank_rsp_t rsp;
    int expected_slot;
    expected_slot = lowest_free_slot();
    rank_op(RANK_NOMINATE, seg, bucket, rsp);
    slot = -1;
    if (!rsp.nominated) begin
      fail($sformatf("segment %0d not nominated", seg));
      return;
    end
    slot = expected_slot;
    model[seg][38:37] = ST_VICTIM;
    if (rsp.entry !== model[seg])
      fail($sformatf("nomination of %0d answered %h, expected %h", seg, rsp.entry, model[seg]));
    if (!slot_taken[slot] || live_slot_of[seg] != slot)
      fail("nomination not in the expected slot");
  endtask

  // Ends a victim's life: map done, release with rel_ready held back, sweep.
  task automatic release_victim(input int slot, input int hold_ready);
    logic [SEG_W-1:0] seg;
    int drained_at;
    int start;
    int swept;
    seg = victim_seg_of_slot[slot];
    live_slot_of[seg] = -1;
    rel_ready_on = 1'b0;
    releases_expected.push_back(seg);
    plan_map_done(now + 2, slot);
    cycles(2);
    drained_at = now;
    while (!rel_valid)
      cycles(1);
    if (now - drained_at < int'(cfg_drain))
      fail($sformatf("release after %0d cycles, drain is %0d", now - drained_at, cfg_drain));
    if (rel_seg != seg)
      fail("released segment differs from the victim");
    cycles(hold_ready);
    if (!rel_valid)
      fail("rel_valid dropped before the transfer");
    rel_ready_on = 1'b1;
    while (!(rel_valid && rel_ready))
      cycles(1);
    cycles(1);
    if (!ev_victim_rel)
      fail("ev_victim_rel missing after the release transfer");
    model[seg] = '0;
    start = now;
    while (!sweep_busy && now - start < 4)
      cycles(1);
    start = now;
    swept = swept_events;
    while (sweep_busy)
      cycles(1);
    if (now - start < 255 || now - start > 258)
      fail($sformatf("release sweep took %0d cycles", now - start));
    if (swept_events != swept)
      fail("slot_swept before the sweep ended");
    cycles(2);
    if (swept_events != swept + 1)
      fail($sformatf("%0d slot_swept pulses at the end of a release sweep", swept_events - swept));
    for (int w = 0; w < 256; w++)
      bitmap[slot][w] = '1;
    slot_taken[slot] = 1'b0;
    check_entry(seg, '0, "released victim");
  endtask

  // COVERAGE OF INIT CORNERS
  // Two held notices ready at once, and a notice to the row that a stalled INIT writes
  // next; the directed timing above must keep reaching both.
  int both_ready = 0;
  int arrive_at_init_row = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (dut.hold_ready[b] == 2'b11)
        both_ready++;
      if (dut.arrive[b] && dut.init_busy && !dut.start_init[b] && {1'b0, dut.n1_row} == dut.init_row[b])
        arrive_at_init_row++;
    end
  end

  // ===================================================================================
  // TESTS
  // ===================================================================================

  task automatic reset_unit(input int length);
    rst = 1'b1;
    cycles(length);
    rst = 1'b0;
    cycles(1);
  endtask

  task automatic test_reset_sweep();
    int length;
    int swept;
    length = 0;
    swept = swept_events;
    if ($isunknown({cmp_valid, cmd_ready, tbl_rd_valid, init_busy, table_closed, rank_ready, rank_rsp_valid,
                    slot_free, vict_valid, bm_rd_ready, bm_rsp_valid, bm_clr_valid, tb_ready, rel_valid,
                    victims_active, sweep_busy, vict_busy, ev_notice, ev_notice_drop, ev_victim_rel,
                    slot_swept}))
      fail("a control output is unknown after reset");
    if (!sweep_busy)
      fail("no sweep after reset");
    while (sweep_busy) begin
      if (slot_free)
        fail("slot_free during the reset sweep");
      if (bm_rd_ready)
        fail("bitmap port ready during the reset sweep");
      cycles(1);
      length++;
    end
    if (length < 255 || length > 257)
      fail($sformatf("reset sweep took %0d cycles", length));
    cycles(2);
    if (swept_events != swept)
      fail("slot_swept after the reset sweep, which frees no released slot");
    if (!slot_free)
      fail("slot_free low after the sweep");
    if (vict_busy)
      fail("vict_busy high with no victim");
    if (victims_active != 0)
      fail("victims_active not zero after reset");
  endtask

  // INIT with notices to rows already written, rows ahead, and one too many ahead.
  task automatic test_init();
    int start;
    int length;
    start = now;
    cmd_issue(OP_INIT, '0, '0);
    foreach (model[s])
      model[s] = '0;
    if (!init_busy) begin
      cycles(1);
      if (!init_busy)
        fail("init_busy low after INIT");
    end
    // rows written already (bank 1, rows 3 and 20)
    plan_notice(now + 100, 13'((3 << 2) | 1), 14'd5, 2);
    plan_notice(now + 104, 13'((20 << 2) | 1), 14'd6, 0);
    // rows ahead (bank 2), merged into one
    plan_notice(now + 110, 13'((1900 << 2) | 2), 14'd7, 3);
    plan_notice(now + 112, 13'((1900 << 2) | 2), 14'd8, 1);
    // three rows ahead in bank 3: the third finds the buffer full and is dropped
    plan_notice(now + 120, 13'((1500 << 2) | 3), 14'd9, 0);
    plan_notice(now + 122, 13'((1600 << 2) | 3), 14'd9, 1);
    plan_notice(now + 124, 13'((1700 << 2) | 3), 14'd9, 2, 1'b1);
    fork
      begin
        // no command starts during INIT
        cycles(40);
        cmd_valid = 1'b1;
        cmd_op = OP_READ;
        cmd_seg = 13'd4;
        repeat (100) begin
          @(negedge clk);
          if (cmd_ready && init_busy)
            fail("command accepted during INIT");
        end
        cmd_valid = 1'b0;
      end
    join
    while (init_busy)
      cycles(1);
    length = now - start;
    if (length > 2048 + 16)
      fail($sformatf("INIT took %0d cycles", length));
    cycles(4);
    if (read_queue.size() != 0)
      fail("a read completed during INIT");
    read_queue.delete();
    check_entry(13'((3 << 2) | 1), model_at(13'((3 << 2) | 1)), "notice to a written row during INIT");
    check_entry(13'((20 << 2) | 1), model_at(13'((20 << 2) | 1)), "notice to a written row during INIT");
    check_entry(13'((1900 << 2) | 2), model_at(13'((1900 << 2) | 2)), "merged notices held through INIT");
    check_entry(13'((1500 << 2) | 3), model_at(13'((1500 << 2) | 3)), "held notice through INIT");
    check_entry(13'((1600 << 2) | 3), model_at(13'((1600 << 2) | 3)), "held notice through INIT");
    check_entry(13'((1700 << 2) | 3), '0, "dropped notice during INIT");
    for (int i = 0; i < 40; i++) begin
      logic [SEG_W-1:0] s;
      s = 13'($urandom);
      check_entry(s, model[s], "entry after INIT");
    end
    $display("INIT took %0d cycles", length);
  endtask

  // A held notice whose row INIT has just written and a new notice to a written row of
  // the same bank become ready in the same cycle; the second must wait for the bank. The
  // written row already holds a count, so a read lost to the first write shows.
  task automatic test_init_race();
    int handshake;
    int row;
    cmd_issue(OP_INIT, '0, '0);
    handshake = now - 1;
    foreach (model[s])
      model[s] = '0;
    for (int b = 0; b < 4; b++) begin
      row = 1000 + 10 * b;
      plan_notice(handshake + 10 + 3 * b, 13'((row << 2) | b), 14'(b), b);
      plan_notice(handshake + 30 + 3 * b, 13'((5 << 2) | b), 14'(b), 2);
      // INIT writes row r in cycle handshake + 1 + r, two cycles later for each of the
      // three notices to written rows before it in this bank.
      plan_notice(handshake + row + 4 + (b - 2), 13'((5 << 2) | b), 14'(b), 3 - b);
      // A notice to a written row stalls INIT for two cycles (read in cycle 400 + 20b + 4),
      // and a notice to the row that INIT writes next arrives while it is stalled.
      plan_notice(handshake + 400 + 20 * b, 13'((7 << 2) | b), 14'(b), 1);
      plan_notice(handshake + 402 + 20 * b + (b % 2), 13'(((401 + 20 * b) << 2) | b), 14'(b), 2);
    end
    while (!init_busy)
      cycles(1);
    while (init_busy)
      cycles(1);
    for (int b = 0; b < 4; b++) begin
      check_entry(13'(((1000 + 10 * b) << 2) | b), model_at(13'(((1000 + 10 * b) << 2) | b)), "held notice as INIT passes it");
      check_entry(13'((5 << 2) | b), model_at(13'((5 << 2) | b)), "notice ready with a held one");
      check_entry(13'((7 << 2) | b), model_at(13'((7 << 2) | b)), "notice stalling INIT");
      check_entry(13'(((401 + 20 * b) << 2) | b), model_at(13'(((401 + 20 * b) << 2) | b)), "notice to the next INIT row");
    end
  endtask

  task automatic test_too_close();
    int taken_before;
    int dropped_before;
    logic [SEG_W-1:0] s;
    s = 13'd100;
    write_entry(s, ent_pack(ST_OPEN, 5'd0, 15'd50, 17'd200));
    taken_before = notices_taken;
    dropped_before = notices_dropped;
    plan_notice(now + 4, s, 14'd1, 1);
    plan_notice(now + 5, s, 14'd2, 1);
    plan_notice(now + 6, s, 14'd3, 1);
    plan_notice(now + 7, s, 14'd4, 1);
    plan_notice(now + 10, s, 14'd5, 3);
    cycles(20);
    if (notices_taken - taken_before != 3 || notices_dropped - dropped_before != 2)
      fail("bench miscounted too-close notices");
    check_entry(s, model[s], "too-close notices");
  endtask

  // One notice every two cycles to one segment leaves bank cycles for commands.
  task automatic test_merge_burst();
    logic [SEG_W-1:0] s;
    logic [SEG_W-1:0] other;
    int first;
    int last;
    int reads;
    logic [ENTRY_W-1:0] data;
    s = 13'd200;
    other = 13'd204;
    write_entry(s, ent_pack(ST_OPEN, 5'd1, 15'd1000, 17'd4000));
    write_entry(other, ent_pack(ST_CLOSED, 5'd1, 15'd7, 17'd9));
    first = now + 4;
    for (int i = 0; i < 200; i++)
      plan_notice(first + 2 * i, s, 14'(i), i % 4);
    last = first + 2 * 199;
    reads = 0;
    cycles(8);
    while (now < last - 10) begin
      cmd_read(other, data);
      if (data !== model[other])
        fail("read during a one-segment burst");
      reads++;
    end
    cycles(20);
    check_entry(s, model[s], "one-segment burst");
    if (reads < 40)
      fail($sformatf("only %0d reads passed a one-segment burst of 400 cycles", reads));
    $display("one-segment burst: %0d reads in %0d cycles", reads, last - first);
  endtask

  // Notices to different segments of one bank at the full rate hold commands off.
  task automatic test_full_burst();
    int first;
    int last;
    int accepted;
    first = now + 4;
    for (int i = 0; i < 64; i++)
      plan_notice(first + 2 * i, 13'(((300 + i) << 2) | 1), 14'(i), 3 - i % 4);
    last = first + 2 * 63;
    cycles(10);
    cmd_issue(OP_CLOSE, 13'((299 << 2) | 1), {7'd0, 15'd3, 17'd12});
    set_model(13'((299 << 2) | 1), {ST_CLOSED, cur_epoch, 15'd3, 17'd12});
    accepted = now;
    if (accepted < last)
      fail($sformatf("command started at %0d inside a full-rate burst ending at %0d", accepted, last));
    cycles(10);
    for (int i = 0; i < 64; i++)
      check_entry(13'(((300 + i) << 2) | 1), model_at(13'(((300 + i) << 2) | 1)), "full-rate burst");
    check_entry(13'((299 << 2) | 1), model_at(13'((299 << 2) | 1)), "close after a burst");
  endtask

  // DR-01: each operation with a notice to the same segment at every cycle offset.
  task automatic test_dr01();
    logic [SEG_W-1:0] s;
    logic [ENTRY_W-1:0] start_value;
    logic [ENTRY_W-1:0] value;
    logic [ENTRY_W-1:0] got;
    logic [ENTRY_W-1:0] after;
    logic [ENTRY_W-1:0] first_option;
    logic [ENTRY_W-1:0] second_option;
    rank_rsp_t rsp;
    int base;
    int slot;
    int size_m1;
    int taken_slots;
    taken_slots = 0;
    for (int op = 0; op < 8; op++) begin
      for (int offset = -5; offset <= 5; offset++) begin
        s = 13'(1000 + 8 * (op * 11 + offset + 5) + (op % 4));
        size_m1 = (op + offset + 5) % 4;
        case (op)
          6: start_value = ent_pack(ST_CLOSED, 5'(cur_epoch - 27), 15'd90, 17'd9000);
          7: start_value = ent_pack(ST_CLOSED, cur_epoch, 15'd90, 17'(4096 * 2 + 2000));
          default: start_value = ent_pack(ST_CLOSED, 5'd3, 15'd90, 17'd9000);
        endcase
        write_entry(s, start_value);
        cycles(6);
        base = now + 8;
        apply_to_model = 1'b0;
        plan_notice(base + offset, s, 14'($urandom), size_m1);
        while (now < base - 1)
          cycles(1);
        after = minus_notice(start_value, size_m1);
        case (op)
          0: begin
            cmd_issue(OP_OPEN, s, '0);
            first_option = ent_pack(ST_OPEN, ent_epoch(start_value), 15'd0, 17'd0);
            second_option = minus_notice(first_option, size_m1);
          end
          1: begin
            cmd_issue(OP_CLOSE, s, {7'd0, 15'd11, 17'd33});
            first_option = plus_counts({ST_CLOSED, cur_epoch, after[31:0]}, 33, 11);
            second_option = first_option;
          end
          2: begin
            cmd_read(s, got);
            if (got !== start_value && got !== after)
              fail($sformatf("DR-01 READ offset %0d returned %h", offset, got));
            first_option = after;
            second_option = after;
          end
          3: begin
            value = ent_pack(ST_OPEN, 5'd9, 15'd400, 17'd1600);
            cmd_issue(OP_WRITE, s, value);
            first_option = value;
            second_option = minus_notice(value, size_m1);
          end
          4: begin
            tb_issue(offset & 1, 1'b0, s, 0, 0);
            first_option = ent_pack(ST_OPEN, ent_epoch(start_value), 15'd0, 17'd0);
            second_option = minus_notice(first_option, size_m1);
          end
          5: begin
            tb_issue(offset & 1, 1'b1, s, 77, 5);
            first_option = plus_counts({ST_CLOSED, cur_epoch, after[31:0]}, 77, 5);
            second_option = first_option;
          end
          6: begin
            rank_op(RANK_SCAN, s, 4'd0, rsp);
            first_option = {ST_CLOSED, 5'(cur_epoch - 24), after[31:0]};
            second_option = first_option;
            if (rsp.entry[38:32] !== first_option[38:32])
              fail($sformatf("DR-01 SCAN offset %0d answered %h", offset, rsp.entry));
          end
          default: begin
            slot = lowest_free_slot();
            rank_op(RANK_NOMINATE, s, score_bucket(start_value, cur_epoch), rsp);
            if (slot >= 0) begin
              first_option = {ST_VICTIM, after[36:0]};
              if (!rsp.nominated)
                fail($sformatf("DR-01 NOMINATE offset %0d not taken with slot %0d free", offset, slot));
              taken_slots++;
            end else begin
              first_option = after;
              if (rsp.nominated)
                fail("DR-01 NOMINATE taken with no slot free");
            end
            second_option = first_option;
          end
        endcase
        cycles(12);
        apply_to_model = 1'b1;
        cmd_read(s, got);
        if (got !== first_option && got !== second_option)
          fail($sformatf("DR-01 op %0d offset %0d: entry %h, expected %h or %h", op, offset, got,
                         first_option, second_option));
        model[s] = got;
      end
    end
    // Victims taken here leave again without lines.
    cycles(4);
    if (victims_active != 4'(taken_slots))
      fail($sformatf("victims_active %0d after %0d nominations", victims_active, taken_slots));
    for (int v = 0; v < 8; v++) begin
      if (slot_taken[v])
        release_victim(v, v);
    end
  endtask

  // Ranker: a scan stream over all four banks with clamps, and nominations refused.
  task automatic test_ranker();
    rank_rsp_t rsp;
    logic [SEG_W-1:0] base;
    logic [ENTRY_W-1:0] expected;
    int slot;
    base = 13'd3000;
    for (int i = 0; i < 32; i++) begin
      case (i % 4)
        0: write_entry(base + 13'(i), ent_pack(ST_CLOSED, 5'(cur_epoch - 5'd26), 15'(i), 17'(i * 100)));
        1: write_entry(base + 13'(i), ent_pack(ST_CLOSED, 5'(cur_epoch - 5'd24), 15'(i), 17'(i * 100)));
        2: write_entry(base + 13'(i), ent_pack(ST_OPEN, 5'(cur_epoch - 5'd30), 15'(i), 17'(i * 100)));
        default: write_entry(base + 13'(i), ent_pack(ST_CLOSED, cur_epoch, 15'(i), 17'(i * 100)));
      endcase
    end
    rank_rsps.delete();
    // back-to-back requests, notices in between
    for (int i = 0; i < 32; i += 3)
      plan_notice(now + 4 + 2 * i, base + 13'(i), 14'(i), 1);
    rank_valid = 1'b1;
    rank_kind = RANK_SCAN;
    rank_seg = base;
    rank_bucket = 4'd0;
    for (int i = 0; i < 32; ) begin
      @(negedge clk);
      if (rank_ready)
        i++;
      cycles(1);
      rank_seg = base + 13'(i);
    end
    rank_valid = 1'b0;
    cycles(4);
    if (rank_rsps.size() != 32)
      fail($sformatf("%0d scan responses for 32 requests", rank_rsps.size()));
    for (int i = 0; i < 32 && rank_rsps.size() != 0; i++) begin
      rsp = rank_rsps.pop_front();
      expected = model[base + 13'(i)];
      if (epoch_too_old(expected, cur_epoch))
        expected[36:32] = 5'(cur_epoch - 5'd24);
      if (rsp.entry[38:32] !== expected[38:32] || rsp.nominated)
        fail($sformatf("scan of %0d answered %h, expected %h", base + 13'(i), rsp.entry, expected));
      model[base + 13'(i)][36:32] = expected[36:32];
    end
    for (int i = 0; i < 32; i++)
      check_entry(base + 13'(i), model[base + 13'(i)], "entry after scan");

    // nominations refused: wrong bucket, wrong state
    rank_op(RANK_NOMINATE, base + 13'd3, 4'd9, rsp);
    if (rsp.nominated || rsp.entry !== model[base + 13'd3])
      fail("nomination in the wrong bucket");
    rank_op(RANK_NOMINATE, base + 13'd2, score_bucket(model[base + 13'd2], cur_epoch), rsp);
    if (rsp.nominated || rsp.entry !== model[base + 13'd2])
      fail("nomination of an OPEN entry");
    nominate(base + 13'd7, score_bucket(model[base + 13'd7], cur_epoch), slot);
    check_entry(base + 13'd7, model[base + 13'd7], "victim entry");
    release_victim(slot, 0);
  endtask

  // A victim's life with lines, two victims at once, and bitmap reads racing clears.
  task automatic test_victim_life();
    logic [SEG_W-1:0] first_seg;
    logic [SEG_W-1:0] second_seg;
    int first_slot;
    int second_slot;
    int at;
    int reads_before;
    first_seg = 13'd4001;
    second_seg = 13'd4006;
    write_entry(first_seg, ent_pack(ST_CLOSED, 5'(cur_epoch - 5'd12), 15'd300, 17'd1300));
    write_entry(second_seg, ent_pack(ST_CLOSED, cur_epoch, 15'd40, 17'd100));
    nominate(first_seg, score_bucket(model[first_seg], cur_epoch), first_slot);
    nominate(second_seg, score_bucket(model[second_seg], cur_epoch), second_slot);
    cycles(6);
    if (victims_active != 2)
      fail("victims_active is not 2");
    while (victims_expected.size() != 0)
      cycles(1);

    // bitmap reads of four words racing notices at the full rate
    reads_before = reads_done;
    reader_slot = first_slot;
    reader_words = 4;
    reader_on = 1'b1;
    for (int i = 0; i < 300; i++)
      plan_notice(now + 4 + 2 * i + (i / 50), first_seg, 14'($urandom_range(255, 0)), i % 4);
    cycles(650);
    reader_on = 1'b0;
    cycles(4);
    if (reads_done - reads_before < 20)
      fail($sformatf("only %0d bitmap reads passed the notice stream", reads_done - reads_before));
    $display("bitmap race: %0d reads, clear latency %0d cycles", reads_done - reads_before, clear_latency_max);

    // the whole bitmap of the first victim against the model
    reader_words = 256;
    reader_on = 1'b1;
    cycles(600);
    reader_on = 1'b0;
    cycles(4);

    // lines: adds and dones, some in one cycle on one slot and on two slots
    at = now + 4;
    for (int i = 0; i < 20; i++) begin
      plan_add(at + 2 * i, first_slot);
      plan_add(at + 2 * i + 1, second_slot);
    end
    for (int i = 0; i < 20; i++) begin
      plan_done(at + 30 + 2 * i, first_slot);
      plan_done(at + 31 + 2 * i, second_slot);
    end
    plan_add(at + 100, first_slot);
    plan_done(at + 100, first_slot);
    plan_add(at + 102, first_slot);
    plan_add(at + 104, second_slot);
    plan_done(at + 104, first_slot);
    plan_add(at + 106, first_slot);
    plan_done(at + 106, second_slot);
    plan_done(at + 108, first_slot);
    plan_add(at + 110, second_slot);
    // map done while a line is still out: no release until its done
    plan_map_done(at + 112, second_slot);
    plan_done(at + 130, second_slot);
    cycles(140);
    if (slot_count[first_slot] != 0 || slot_count[second_slot] != 0)
      fail("bench line counts do not balance");
    if (rel_valid)
      fail("release before the drain interval");
    live_slot_of[second_seg] = -1;
    releases_expected.push_back(second_seg);
    while (!rel_valid)
      cycles(1);
    if (now - (at + 130) < int'(cfg_drain))
      fail("second victim released inside its drain interval");
    while (!(rel_valid && rel_ready))
      cycles(1);
    model[second_seg] = '0;
    while (sweep_busy == 1'b0)
      cycles(1);
    while (sweep_busy)
      cycles(1);
    for (int w = 0; w < 256; w++)
      bitmap[second_slot][w] = '1;
    slot_taken[second_slot] = 1'b0;
    check_entry(second_seg, '0, "second victim freed");
    release_victim(first_slot, 20);

    // the freed slot comes back swept
    write_entry(13'd4010, ent_pack(ST_CLOSED, cur_epoch, 15'd10, 17'd10));
    nominate(13'd4010, score_bucket(model[13'd4010], cur_epoch), first_slot);
    while (victims_expected.size() != 0)
      cycles(1);
    reader_slot = first_slot;
    reader_words = 256;
    reader_on = 1'b1;
    cycles(400);
    reader_on = 1'b0;
    cycles(4);
    release_victim(first_slot, 3);
    if (release_events != releases_seen)
      fail($sformatf("%0d release events for %0d releases", release_events, releases_seen));
  endtask

  // Every source asks for bank 2 at once; none starves.
  task automatic test_fairness();
    int served [4];
    int wait_max [4];
    int wait_now [4];
    bit stop;
    stop = 1'b0;
    for (int i = 0; i < 4; i++) begin
      served[i] = 0;
      wait_max[i] = 0;
      wait_now[i] = 0;
    end
    for (int i = 0; i < 8; i++)
      write_entry(13'(5000 + 4 * i + 2), ent_pack(ST_CLOSED, cur_epoch, 15'd1, 17'd1));
    fork
      begin
        cycles(600);
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          logic [ENTRY_W-1:0] data;
          cmd_read(13'(5002 + 4 * $urandom_range(7, 0)), data);
          served[0]++;
        end
      end
      begin
        while (!stop) begin
          rank_rsp_t rsp;
          rank_op(RANK_SCAN, 13'(5002 + 4 * $urandom_range(7, 0)), 4'd0, rsp);
          served[1]++;
        end
      end
      begin
        while (!stop) begin
          tb_issue(0, 1'b1, 13'd5002, 0, 0);
          served[2]++;
        end
      end
      begin
        while (!stop) begin
          tb_issue(1, 1'b1, 13'd5006, 0, 0);
          served[3]++;
        end
      end
      begin
        while (!stop) begin
          @(negedge clk);
          for (int i = 0; i < 4; i++)
            wait_now[i]++;
          if (cmd_valid && cmd_ready)
            wait_now[0] = 0;
          if (rank_valid && rank_ready)
            wait_now[1] = 0;
          if (tb_valid[0] && tb_ready[0])
            wait_now[2] = 0;
          if (tb_valid[1] && tb_ready[1])
            wait_now[3] = 0;
          for (int i = 0; i < 4; i++) begin
            if (wait_now[i] > wait_max[i])
              wait_max[i] = wait_now[i];
          end
        end
      end
    join
    cycles(10);
    read_queue.delete();
    for (int i = 0; i < 4; i++) begin
      if (served[i] < 20 || wait_max[i] > 20)
        fail($sformatf("source %0d served %0d times, longest wait %0d", i, served[i], wait_max[i]));
    end
    $display("fairness on one bank: served %0d %0d %0d %0d, longest waits %0d %0d %0d %0d",
             served[0], served[1], served[2], served[3], wait_max[0], wait_max[1], wait_max[2], wait_max[3]);
    for (int i = 0; i < 2; i++) begin
      logic [ENTRY_W-1:0] value;
      value = model_at(13'(5002 + 4 * i));
      set_model(13'(5002 + 4 * i), {ST_CLOSED, cur_epoch, value[31:0]});
      check_entry(13'(5002 + 4 * i), model_at(13'(5002 + 4 * i)), "entry after the fairness run");
    end
  endtask

  // Random notices, closes, reads and scans on a small pool; all of them commute.
  task automatic test_random();
    logic [SEG_W-1:0] pool [16];
    bit stop;
    int next_notice;
    for (int i = 0; i < 16; i++) begin
      pool[i] = 13'(6000 + (i % 4) * 5 + (i / 4) * 64);
      write_entry(pool[i], ent_pack(ST_CLOSED, cur_epoch, 15'd2000, 17'd20000));
    end
    stop = 1'b0;
    next_notice = now + 4;
    for (int i = 0; i < 1500; i++) begin
      plan_notice(next_notice, pool[$urandom_range(15, 0)], 14'($urandom), $urandom_range(3, 0));
      next_notice += ($urandom_range(9, 0) == 0) ? 1 : $urandom_range(4, 2);
    end
    fork
      begin
        while (now < next_notice + 10)
          cycles(1);
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          int i;
          i = $urandom_range(15, 0);
          if ($urandom_range(1, 0) == 0) begin
            cmd_issue(OP_CLOSE, pool[i], {7'd0, 15'd2, 17'd5});
            model[pool[i]] = plus_counts({ST_CLOSED, cur_epoch, model[pool[i]][31:0]}, 5, 2);
          end else begin
            logic [ENTRY_W-1:0] data;
            cmd_read(pool[i], data);
          end
        end
      end
      begin
        while (!stop) begin
          rank_rsp_t rsp;
          rank_op(RANK_SCAN, pool[$urandom_range(15, 0)], 4'd0, rsp);
        end
      end
      begin
        while (!stop) begin
          int i;
          i = $urandom_range(15, 0);
          tb_issue(0, 1'b1, pool[i], 3, 1);
          model[pool[i]] = plus_counts({ST_CLOSED, cur_epoch, model[pool[i]][31:0]}, 3, 1);
        end
      end
      begin
        while (!stop) begin
          int i;
          i = $urandom_range(15, 0);
          tb_issue(1, 1'b1, pool[i], 4, 1);
          model[pool[i]] = plus_counts({ST_CLOSED, cur_epoch, model[pool[i]][31:0]}, 4, 1);
        end
      end
    join
    cycles(10);
    read_queue.delete();
    for (int i = 0; i < 16; i++)
      check_entry(pool[i], model[pool[i]], "random run");
  endtask

  // Forgets every victim and expectation the bench holds across a reset.
  task automatic reset_bench();
    notice_plan.delete();
    add_plan.delete();
    done_plan.delete();
    map_done_plan.delete();
    victims_expected.delete();
    releases_expected.delete();
    clears.delete();
    rank_handshakes.delete();
    rank_segs.delete();
    rank_rsps.delete();
    read_queue.delete();
    pending_valid = 1'b0;
    held_valid = 1'b0;
    foreach (live_slot_of[i])
      live_slot_of[i] = -1;
    for (int v = 0; v < 8; v++) begin
      for (int w = 0; w < 256; w++)
        bitmap[v][w] = '1;
      slot_count[v] = 0;
      slot_taken[v] = 1'b0;
    end
  endtask

  // Reset in mid-traffic keeps the table; a notice in the last reset cycle is applied.
  task automatic test_reset();
    logic [SEG_W-1:0] s;
    logic [ENTRY_W-1:0] kept;
    int slot;
    s = 13'd7001;
    write_entry(s, ent_pack(ST_CLOSED, cur_epoch, 15'd100, 17'd400));
    write_entry(13'd7005, ent_pack(ST_CLOSED, cur_epoch, 15'd100, 17'd400));
    nominate(13'd7005, score_bucket(model[13'd7005], cur_epoch), slot);
    while (victims_expected.size() != 0)
      cycles(1);
    plan_add(now + 3, slot);
    reader_slot = slot;
    reader_words = 8;
    reader_on = 1'b1;
    for (int i = 0; i < 10; i++)
      plan_notice(now + 4 + 2 * i, 13'd7005, 14'(i), 0);
    cycles(9);

    // reset in the middle of notices, bitmap reads and a live victim
    checking = 1'b0;
    reader_on = 1'b0;
    rst = 1'b1;
    reset_bench();
    cycles(8);
    reset_bench();
    rst = 1'b0;
    cycles(1);
    checking = 1'b1;
    if (rel_valid || vict_valid || bm_rsp_valid || bm_clr_valid || rank_rsp_valid || tbl_rd_valid || cmp_valid)
      fail($sformatf("a valid is high after reset: %b", {rel_valid, vict_valid, bm_rsp_valid, bm_clr_valid,
                                                         rank_rsp_valid, tbl_rd_valid, cmp_valid}));
    if (!sweep_busy || slot_free || bm_rd_ready)
      fail("victim side usable right after reset");
    test_reset_sweep();
    cmd_read(13'd7005, kept);
    if (kept[38:32] !== {ST_VICTIM, cur_epoch})
      fail($sformatf("victim entry reads %h after reset", kept));

    // a notice at the pins in the last cycle of reset
    cmd_read(s, kept);
    model[s] = kept;
    rst = 1'b1;
    cycles(6);
    plan_notice(now + 2, s, 14'd1, 2);
    cycles(2);
    if (!ntc_valid || !rst)
      fail("bench did not put the notice in the last reset cycle");
    cycles(1);
    rst = 1'b0;
    cycles(1);
    test_reset_sweep();
    check_entry(s, minus_notice(kept, 2), "notice in the last reset cycle");
  endtask

  // ===================================================================================
  // SEQUENCE
  // ===================================================================================

  initial begin
    #200000;
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    rst = 1'b1;
    ntc_valid = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_seg = '0;
    cmd_data = '0;
    rank_valid = 1'b0;
    rank_kind = 1'b0;
    rank_seg = '0;
    rank_bucket = '0;
    tb_valid = '0;
    tb_op = '0;
    tb_seg = '0;
    tb_gran = '0;
    tb_lines = '0;
    bm_rd_valid = 1'b0;
    bm_rd_slot = '0;
    bm_rd_word = '0;
    cur_epoch = 5'd7;
    cfg_cold_age = 5'd8;
    cfg_drain = 16'd64;
    foreach (live_slot_of[i])
      live_slot_of[i] = -1;
    for (int v = 0; v < 8; v++) begin
      for (int w = 0; w < 256; w++)
        bitmap[v][w] = '1;
      slot_count[v] = 0;
      slot_taken[v] = 1'b0;
    end

    cycles(10);
    rst = 1'b0;
    cycles(1);
    checking = 1'b1;

    test_reset_sweep();
    test_init();
    test_init_race();
    test_too_close();
    test_merge_burst();
    test_full_burst();
    test_dr01();
    test_ranker();
    test_victim_life();
    test_fairness();
    test_random();
    cycles(10);
    if (notice_events != notices_taken || drop_events != notices_dropped)
      fail($sformatf("%0d notice and %0d drop events for %0d taken and %0d dropped", notice_events,
                     drop_events, notices_taken, notices_dropped));
    test_reset();
    if (clears.size() != 0)
      fail("bitmap clears still expected at the end");
    if (both_ready == 0 || arrive_at_init_row == 0)
      fail($sformatf("INIT corners not reached: %0d, %0d", both_ready, arrive_at_init_row));
    $display("notices taken %0d, dropped %0d, longest command wait %0d, longest clear %0d cycles",
             notices_taken, notices_dropped, cmd_wait_max, clear_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "sc_liveness bench failed");
    end
    $finish;
  end

endmodule
