// Unit testbench of the ranker against a model of the table's rank port.
`timescale 1ns/1ps
module sc_ranker_tb;

  import sc_pkg::*;

  localparam int SEGMENTS = 8192;
  localparam realtime SKEW = 0.1ns;

  logic                      clk = 1'b0;
  logic                      clk_rank;
  logic                      gate_open;
  logic                      rst = 1'b1;
  logic                      cfg_enable = 1'b0;
  logic [3:0]                cfg_max_bucket = 4'd8;
  logic                      epoch_advance = 1'b0;
  logic                      table_closed = 1'b0;
  logic                      slot_swept = 1'b0;
  logic                      slot_free = 1'b0;
  logic                      rank_valid;
  logic                      rank_ready = 1'b0;
  logic                      rank_kind;
  logic [SEG_W-1:0]          rank_seg;
  logic [3:0]                rank_bucket;
  logic                      rank_rsp_valid = 1'b0;
  logic [ENTRY_W-1:0]        rank_rsp_entry = '0;
  logic                      rank_rsp_nominated = 1'b0;
  logic [EPOCH_W-1:0]        cur_epoch;
  logic [BUCKETS*HIST_W-1:0] hist;
  logic                      busy;

  always #0.5 clk = !clk;

  // CLOCK GATE
  always_latch begin
    if (!clk)
      gate_open = busy || epoch_advance || table_closed || slot_swept || rst;
  end

  assign clk_rank = clk && gate_open;

  sc_ranker dut (
    .clk                (clk_rank),
    .rst                (rst),
    .cfg_enable         (cfg_enable),
    .cfg_max_bucket     (cfg_max_bucket),
    .epoch_advance      (epoch_advance),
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
    .busy               (busy)
  );

  int errors = 0;
  int cycle = 0;
  int rank_edges = 0;
  int ready_percent = 85;
  int free_slots = 0;
  int passes = 0;
  int nominations = 0;
  int nominate_ops = 0;
  logic checking = 1'b0;

  logic [ENTRY_W-1:0] entries [SEGMENTS];

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk_rank) rank_edges++;
  always @(posedge clk) cycle++;

  // TABLE MODEL
  // A request is taken in a cycle with valid and ready high and answered exactly two
  // cycles later with the entry as written, like the bank pipelines. Inputs of the
  // ranker change SKEW after the clk edge, because its gated clock comes a few delta
  // cycles after clk.
  logic               stage_valid = 1'b0;
  logic [ENTRY_W-1:0] stage_entry = '0;
  logic               stage_nominated = 1'b0;

  always @(posedge clk) begin
    logic [ENTRY_W-1:0] entry;
    logic               taken;
    stage_valid <= 1'b0;
    stage_nominated <= 1'b0;
    if (!rst && rank_valid && rank_ready) begin
      entry = entries[rank_seg];
      taken = 1'b0;
      if (epoch_too_old(entry, cur_epoch))
        entry[36:32] = cur_epoch - 5'(EPOCH_CLAMP);
      if (rank_kind == RANK_NOMINATE && ent_state(entry) == ST_CLOSED
          && score_bucket(entry, cur_epoch) == rank_bucket && free_slots > 0) begin
        entry[38:37] = ST_VICTIM;
        taken = 1'b1;
        free_slots--;
        nominations++;
      end
      entries[rank_seg] = entry;
      stage_valid <= 1'b1;
      stage_entry <= entry;
      stage_nominated <= taken;
    end
    rank_rsp_valid <= #SKEW stage_valid && !rst;
    rank_rsp_entry <= #SKEW stage_entry;
    rank_rsp_nominated <= #SKEW stage_nominated;
    rank_ready <= #SKEW $urandom_range(99) < ready_percent;
    slot_free <= #SKEW free_slots > 0;
  end

  // REFERENCE PASS TRACKING
  typedef enum {NONE, SCANNING, NOMINATING} phase_t;

  phase_t             phase = NONE;
  int                 next_seg = 0;
  logic [EPOCH_W-1:0] pass_epoch;
  int                 expected_hist [BUCKETS];
  int                 scan_hist [BUCKETS];
  int                 scan_responses = 0;
  int                 best = -1;
  logic               scan_complete = 1'b0;
  logic               nominate_stop = 1'b0;
  logic               nominate_due = 1'b0;
  logic               last_valid = 1'b0;
  logic               last_taken = 1'b0;
  logic [SEG_W-1:0]   last_seg;
  logic               last_kind;
  logic [3:0]         last_bucket;
  logic [BUCKETS*HIST_W-1:0] last_hist = '0;
  logic [EPOCH_W-1:0] last_epoch = '0;

  function automatic int best_of(input int counts [BUCKETS]);
    for (int i = 0; i < BUCKETS; i++) begin
      if (counts[i] != 0)
        return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst || !checking) begin
      phase <= NONE;
      last_valid <= 1'b0;
      last_hist <= hist;
      last_epoch <= cur_epoch;
    end else begin
      // Handshake rule: a raised request keeps its fields until it is taken.
      if (last_valid && !last_taken) begin
        if (!rank_valid)
          fail("rank_valid dropped before its transfer");
        else if (rank_seg != last_seg || rank_kind != last_kind || rank_bucket != last_bucket)
          fail("rank fields changed before the transfer");
      end
      last_valid <= rank_valid;
      last_taken <= rank_ready;
      last_seg <= rank_seg;
      last_kind <= rank_kind;
      last_bucket <= rank_bucket;

      // The epoch moves by one, only between passes.
      if (cur_epoch != last_epoch) begin
        if (cur_epoch != last_epoch + 5'd1)
          fail($sformatf("epoch jumped from %0d to %0d", last_epoch, cur_epoch));
        if (phase == SCANNING && !scan_complete)
          fail("epoch changed inside a scan");
      end
      last_epoch <= cur_epoch;

      // Operation order
      if (rank_valid && rank_ready) begin
        if (rank_kind == RANK_SCAN) begin
          if (rank_seg == 0) begin
            if (phase == SCANNING && !scan_complete)
              fail("scan restarted before its end");
            if (phase == SCANNING && scan_complete && nominate_due)
              fail($sformatf("pass skipped its nomination half (best %0d)", best));
            phase <= SCANNING;
            passes++;
            pass_epoch = cur_epoch;
            scan_complete <= 1'b0;
            scan_responses = 0;
            for (int i = 0; i < BUCKETS; i++)
              scan_hist[i] = 0;
            next_seg = 1;
          end else begin
            if (phase != SCANNING || int'(rank_seg) != next_seg)
              fail($sformatf("scan of segment %0d out of order (expected %0d)", rank_seg, next_seg));
            if (cur_epoch != pass_epoch)
              fail("epoch changed during a scan");
            next_seg++;
          end
        end else begin
          if (rank_seg == 0) begin
            if (phase != SCANNING || !scan_complete)
              fail("nomination before a complete scan");
            if (int'(rank_bucket) != best)
              fail($sformatf("nominating bucket %0d, best is %0d", rank_bucket, best));
            if (!cfg_enable || best > int'(cfg_max_bucket))
              fail("nomination not allowed by CTRL");
            phase <= NOMINATING;
            nominate_stop <= 1'b0;
            next_seg = 1;
          end else begin
            if (phase != NOMINATING || int'(rank_seg) != next_seg || nominate_stop)
              fail($sformatf("nomination of segment %0d out of order", rank_seg));
            if (int'(rank_bucket) != best)
              fail("nomination bucket changed");
            next_seg++;
          end
          nominate_ops++;
          if (!slot_free)
            nominate_stop <= 1'b1;
        end
      end

      // Histogram of the responses of the running scan
      if (rank_rsp_valid && phase == SCANNING && !scan_complete) begin
        if (ent_state(rank_rsp_entry) == ST_CLOSED)
          scan_hist[score_bucket(rank_rsp_entry, pass_epoch)]++;
        scan_responses++;
        if (rank_rsp_nominated)
          fail("scan response marked nominated");
      end

      // Publication: HIST changes once per scan, after its last response.
      if (hist != last_hist) begin
        if (phase != SCANNING || scan_responses != SEGMENTS)
          fail($sformatf("hist changed after %0d of the scan's responses", scan_responses));
        for (int i = 0; i < BUCKETS; i++) begin
          if (int'(hist[i*HIST_W +: HIST_W]) != scan_hist[i])
            fail($sformatf("bucket %0d is %0d, expected %0d", i, hist[i*HIST_W +: HIST_W], scan_hist[i]));
        end
      end
      if (phase == SCANNING && scan_responses == SEGMENTS && !scan_complete) begin
        scan_complete <= 1'b1;
        best = best_of(scan_hist);
        expected_hist = scan_hist;
        nominate_due <= best >= 0 && cfg_enable && slot_free && best <= int'(cfg_max_bucket);
      end
      last_hist <= hist;
    end
  end

  // STIMULUS
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #SKEW;
    end
  endtask

  task automatic pulse_epoch();
    cycles(1);
    epoch_advance = 1'b1;
    cycles(1);
    epoch_advance = 1'b0;
  endtask

  // A CLOSE through the table: the entry takes the current epoch.
  task automatic close_segment(input int seg, input int granules);
    cycles(1);
    entries[seg] = ent_pack(ST_CLOSED, cur_epoch, 15'd100, 17'(granules));
    table_closed = 1'b1;
    cycles(1);
    table_closed = 1'b0;
  endtask

  task automatic pulse_swept();
    cycles(1);
    slot_swept = 1'b1;
    cycles(1);
    slot_swept = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    cycles(3);
    while (busy && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (busy)
      fail("ranker still busy");
    cycles(2);
    for (int i = 0; i < BUCKETS; i++) begin
      if (passes != 0 && int'(hist[i*HIST_W +: HIST_W]) != expected_hist[i])
        fail($sformatf("HIST%0d reads %0d after the pass, expected %0d", i, hist[i*HIST_W +: HIST_W], expected_hist[i]));
    end
  endtask

  task automatic check_gated(input int settle, input int count, input string what);
    int start;
    cycles(settle);
    start = rank_edges;
    cycles(count);
    if (rank_edges != start)
      fail($sformatf("clk_rank ran %0d edges while idle (%s)", rank_edges - start, what));
    if (rank_valid)
      fail($sformatf("rank_valid while idle (%s)", what));
  endtask

  task automatic fill_table();
    for (int s = 0; s < SEGMENTS; s++) begin
      logic [1:0] state;
      state = 2'($urandom_range(3));
      entries[s] = ent_pack(state, 5'($urandom_range(31)), 15'($urandom), 17'($urandom));
    end
    // The last response of a scan must still reach the histogram.
    entries[SEGMENTS-1] = ent_pack(ST_CLOSED, cur_epoch, 15'd1, 17'd40000);
  endtask

  // Every CLOSED entry gets a bucket of at least min_bucket at the current epoch.
  task automatic raise_buckets(input int min_bucket);
    for (int s = 0; s < SEGMENTS; s++) begin
      if (ent_state(entries[s]) == ST_CLOSED)
        entries[s] = ent_pack(ST_CLOSED, cur_epoch, 15'd1, 17'(min_bucket * 4096 + $urandom_range(4095)));
    end
  endtask

  int epoch_start;
  int passes_start;
  int nominations_start;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // RESET
    for (int s = 0; s < SEGMENTS; s++)
      entries[s] = '0;
    cycles(4);
    rst = 1'b0;
    checking = 1'b1;
    cycles(2);
    if ($isunknown({busy, rank_valid, rank_kind, rank_seg, rank_bucket, cur_epoch, hist}))
      fail("unknown output after reset");
    if (busy || rank_valid || cur_epoch != 0 || hist != '0)
      fail("ranker not idle after reset");
    check_gated(2, 50, "after reset");

    // EPOCH PASS, CLEANING DISABLED
    fill_table();
    pulse_epoch();
    wait_idle(40000);
    if (passes != 1 || cur_epoch != 1)
      fail($sformatf("EPOCH gave %0d passes, epoch %0d", passes, cur_epoch));
    if (nominate_ops != 0)
      fail("nomination with CTRL.ENABLE low");
    check_gated(2, 50, "after an epoch pass");

    // CLOSE WITH CLEANING DISABLED OR NO FREE SLOT
    close_segment(5, 1000);
    check_gated(0, 20, "CLOSE with cleaning disabled");
    cfg_enable = 1'b1;
    free_slots = 0;
    cycles(2);
    close_segment(6, 1000);
    check_gated(0, 20, "CLOSE with no free slot");
    if (passes != 1)
      fail("a CLOSE started a pass that cannot nominate");

    // TWO EPOCHS IN A ROW: ONE ADVANCE PER PASS
    cfg_enable = 1'b0;
    pulse_epoch();
    pulse_epoch();
    wait_idle(80000);
    if (passes != 3 || cur_epoch != 3)
      fail($sformatf("two EPOCHs gave %0d passes, epoch %0d", passes - 1, cur_epoch));

    // NOMINATION, CHAINED PASSES
    // Three victims in bucket 0 and more in bucket 2: the first pass takes bucket 0,
    // the second bucket 2 until the slots run out.
    raise_buckets(5);
    for (int k = 0; k < 3; k++)
      entries[100 + 1000 * k] = ent_pack(ST_CLOSED, cur_epoch, 15'd3, 17'(100 + k));
    for (int k = 0; k < 20; k++)
      entries[50 + 300 * k] = ent_pack(ST_CLOSED, cur_epoch, 15'd3, 17'(2 * 4096 + k));
    cfg_enable = 1'b1;
    cfg_max_bucket = 4'd8;
    free_slots = 8;
    passes_start = passes;
    nominations_start = nominations;
    close_segment(7, 65535);
    wait_idle(200000);
    if (nominations - nominations_start != 8)
      fail($sformatf("%0d victims nominated, expected 8", nominations - nominations_start));
    if (passes - passes_start != 2)
      fail($sformatf("%0d passes for two buckets, expected 2", passes - passes_start));
    check_gated(2, 50, "with every slot full");

    // NO SPIN WHEN THE BEST BUCKET IS ABOVE MAX_BUCKET
    free_slots = 4;
    cfg_max_bucket = 4'd1;
    raise_buckets(3);
    passes_start = passes;
    nominations_start = nominations;
    close_segment(9, 60000);
    wait_idle(60000);
    if (passes - passes_start != 1 || nominations != nominations_start)
      fail("pass with no candidate repeated or nominated");
    check_gated(2, 100, "no candidate");

    // SLOTS FILLING DURING THE NOMINATION HALF
    // Candidates everywhere in bucket 0: two slots fill, the half stops early.
    cfg_max_bucket = 4'd8;
    free_slots = 2;
    for (int s = 0; s < SEGMENTS; s += 16)
      entries[s] = ent_pack(ST_CLOSED, cur_epoch, 15'd1, 17'd10);
    nominations_start = nominations;
    nominate_ops = 0;
    close_segment(11, 1);
    wait_idle(60000);
    if (nominations - nominations_start != 2)
      fail($sformatf("%0d victims for two slots", nominations - nominations_start));
    if (nominate_ops > 64)
      fail($sformatf("%0d nominate requests after the slots filled", nominate_ops));

    // NOMINATION PASS CUT SHORT BY CTRL.ENABLE
    // The pass filled one slot with others still free, so a scan follows with cleaning
    // off and publishes its histogram without nominating.
    raise_buckets(5);
    for (int k = 0; k < 3; k++)
      entries[100 + 3000 * k] = ent_pack(ST_CLOSED, cur_epoch, 15'd3, 17'(100 + k));
    free_slots = 8;
    passes_start = passes;
    nominations_start = nominations;
    close_segment(13, 65535);
    for (int waited = 0; nominations == nominations_start && waited < 40000; waited++)
      cycles(1);
    cfg_enable = 1'b0;
    wait_idle(60000);
    if (nominations - nominations_start != 1)
      fail($sformatf("%0d victims with cleaning disabled after the first", nominations - nominations_start));
    if (passes - passes_start != 2)
      fail($sformatf("%0d passes, expected a scan after the cut nomination pass", passes - passes_start));

    // END OF A RELEASED SLOT'S SWEEP
    cfg_max_bucket = 4'd0;
    raise_buckets(3);
    passes_start = passes;
    pulse_swept();
    check_gated(2, 50, "sweep end with cleaning disabled");
    cfg_enable = 1'b1;
    pulse_swept();
    wait_idle(60000);
    if (passes - passes_start != 1)
      fail($sformatf("sweep end with cleaning enabled gave %0d passes", passes - passes_start));
    cfg_enable = 1'b0;
    cfg_max_bucket = 4'd8;

    // AGEING AND THE EPOCH CLAMP
    // Thirty epochs with cleaning off: old entries are clamped and their buckets fall.
    cfg_enable = 1'b0;
    epoch_start = cur_epoch;
    for (int k = 0; k < 30; k++)
      pulse_epoch();
    wait_idle(900000);
    if (cur_epoch != 5'(epoch_start + 8))
      fail($sformatf("epoch %0d after 30 pulses with 7 held, expected %0d", cur_epoch, 5'(epoch_start + 8)));
    for (int k = 0; k < 3; k++) begin
      pulse_epoch();
      wait_idle(40000);
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      if (ent_state(entries[s]) == ST_CLOSED && epoch_too_old(entries[s], cur_epoch))
        fail($sformatf("segment %0d not clamped", s));
    end

    // EPOCH DURING A PASS
    passes_start = passes;
    pulse_epoch();
    cycles(3000);
    pulse_epoch();
    wait_idle(80000);
    if (passes - passes_start != 2)
      fail("EPOCH during a pass did not start the next one");

    // RESET DURING A PASS
    pulse_epoch();
    cycles(5000);
    rst = 1'b1;
    cycles(3);
    rst = 1'b0;
    cycles(2);
    if (busy || rank_valid || cur_epoch != 0 || hist != '0)
      fail("ranker not idle after a reset during a pass");
    check_gated(2, 20, "after a reset during a pass");

    // FIRST CYCLE AFTER RESET
    rst = 1'b1;
    cycles(3);
    rst = 1'b0;
    epoch_advance = 1'b1;
    cycles(1);
    epoch_advance = 1'b0;
    wait_idle(40000);
    if (cur_epoch != 1)
      fail("EPOCH in the first cycle after reset lost");

    $display("FIGURE ranker_passes %0d", passes);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("sc_ranker failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
