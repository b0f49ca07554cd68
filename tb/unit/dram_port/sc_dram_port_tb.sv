// Unit testbench of the DRAM port against a controller model, on gated read and write clocks.
`timescale 1ns/1ps
module sc_dram_port_tb;

  import sc_pkg::*;

  localparam int MAXQ = 4096;

  // CLOCKS AND GATES
  logic clk = 1'b0;
  logic rd_open;
  logic wr_open;
  logic clk_rd;
  logic clk_wr;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic               rst = 1'b1;
  logic               quiet = 1'b0;
  logic               dram_rd_req_valid;
  logic               dram_rd_req_ready = 1'b0;
  logic [ADDR_W-1:0]  dram_rd_req_addr;
  logic               dram_rd_rsp_valid = 1'b0;
  logic [BEAT_W-1:0]  dram_rd_rsp_data = '0;
  logic               dram_wr_req_valid;
  logic               dram_wr_req_ready = 1'b0;
  logic [ADDR_W-1:0]  dram_wr_req_addr;
  logic [BEAT_W-1:0]  dram_wr_req_data;
  logic [STRB_W-1:0]  dram_wr_req_strb;
  logic               rd_valid = 1'b0;
  logic               rd_ready;
  logic [ADDR_W-1:0]  rd_addr = '0;
  logic               rsp_valid;
  logic [BEAT_W-1:0]  rsp_data;
  logic [2:0]         wr_valid = '0;
  logic [2:0]         wr_ready;
  logic [ADDR_W-1:0]  wr_addr [3];
  logic [BEAT_W-1:0]  wr_data [3];
  logic [STRB_W-1:0]  wr_strb [3];
  logic [2:0]         wr_done;
  logic               ev_rd_discard;
  logic               rd_busy;
  logic               wr_busy;

  always_latch begin
    if (!clk) begin
      rd_open = rd_busy | rd_valid | quiet | rst;
      wr_open = wr_busy | (|wr_valid) | rst;
    end
  end

  assign clk_rd = clk & rd_open;
  assign clk_wr = clk & wr_open;

  sc_dram_port dut (
    .clk_rd            (clk_rd),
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

  // TEST SETTINGS
  string test_name = "random";
  int    seed = 1;
  int    reads_total = 3000;
  int    writes_total = 3000;
  int    p_rd = 70;
  int    p_wr = 50;
  int    p_rd_ready = 70;
  int    p_wr_ready = 70;
  int    latency_min = 4;
  int    latency_max = 90;
  int    reset_at = -1;
  int    quiet_len = 2048;
  int    run_limit = 80000;

  // READ MODEL
  logic [ADDR_W-1:0]  rd_expect [$];     // extractor order, waiting for the pins
  logic [ADDR_W-1:0]  rsp_expect [$];    // taken at the pins, waiting for data
  logic [ADDR_W-1:0]  ctl_addr [$];      // controller queue
  int                 ctl_due [$];
  bit                 ctl_stale [$];
  bit                 rd_offered = 1'b0;
  int                 reads_taken = 0;
  int                 reads_done = 0;
  int                 in_flight = 0;
  int                 in_flight_max = 0;
  int                 rd_pins = 0;
  int                 discards_expected = 0;
  int                 discards_seen = 0;
  bit                 discard_next = 1'b0;

  // WRITE MODEL
  bit                 wr_offered [3];
  int                 wr_seq [3];
  int                 wr_pins_seq [3];
  logic [ADDR_W-1:0]  wr_addr_expect [3][MAXQ];
  logic [BEAT_W-1:0]  wr_data_expect [3][MAXQ];
  logic [STRB_W-1:0]  wr_strb_expect [3][MAXQ];
  int                 wr_head [3];
  int                 wr_tail [3];
  int                 writes_taken = 0;
  int                 writes_pins = 0;
  int                 dones_seen [3];
  int                 wr_passed [3];
  int                 window_source [3];
  bit [2:0]           done_next = '0;

  // STATE OF THE BENCH
  int                 cycle = 0;
  int                 errors = 0;
  int                 reset_end = -1;
  int                 quiet_end = -1;
  bit                 forget = 1'b0;
  bit                 stop = 1'b0;
  bit                 prev_rd_wait = 1'b0;
  logic [ADDR_W-1:0]  prev_rd_addr;
  bit                 prev_wr_wait = 1'b0;
  logic [ADDR_W-1:0]  prev_wr_addr;
  logic [BEAT_W-1:0]  prev_wr_data;
  logic [STRB_W-1:0]  prev_wr_strb;
  int                 window_start = 1000;
  int                 window_len = 2000;
  int                 window_reads = 0;
  int                 window_writes = 0;

  function automatic int chance(int percent);
    return (($urandom % 100) < percent) ? 1 : 0;
  endfunction

  function automatic void fail_check(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic logic [BEAT_W-1:0] beat_of(logic [ADDR_W-1:0] addr);
    logic [BEAT_W-1:0] beat;
    for (int w = 0; w < 16; w++)
      beat[32 * w +: 32] = addr ^ (32'h9E37_79B9 * (w + 1));
    return beat;
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] beat;
    for (int w = 0; w < 16; w++)
      beat[32 * w +: 32] = $urandom;
    return beat;
  endfunction

  // SETTINGS BY TEST
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < 3; s++) begin
      wr_offered[s] = 1'b0;
      wr_seq[s] = 0;
      wr_head[s] = 0;
      wr_tail[s] = 0;
      wr_pins_seq[s] = 0;
      dones_seen[s] = 0;
      wr_passed[s] = 0;
      window_source[s] = 0;
      wr_addr[s] = '0;
      wr_data[s] = '0;
      wr_strb[s] = '0;
    end

    if (test_name == "limit") begin
      latency_min = 250;
      latency_max = 400;
      p_rd = 100;
      p_rd_ready = 90;
      reads_total = 1200;
      writes_total = 600;
    end else if (test_name == "reset") begin
      reset_at = 1500;
      reads_total = 3000;
      writes_total = 2500;
    end else if (test_name == "rate") begin
      p_rd = 100;
      p_wr = 100;
      p_rd_ready = 100;
      p_wr_ready = 100;
      latency_min = 40;
      latency_max = 40;
      reads_total = 4000;
      writes_total = 9000;
    end else if (test_name != "random") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    $display("test %s seed %0d", test_name, seed);
  end

  // OBSERVE: every port value of the cycle that ends at this edge
  task automatic observe();
    logic [ADDR_W-1:0] expect_addr;
    logic [BEAT_W-1:0] expect_data;
    logic [STRB_W-1:0] expect_strb;
    int source;
    int seq;

    if (cycle > 1 && ($isunknown(dram_rd_req_valid) || $isunknown(rd_ready) || $isunknown(rsp_valid) ||
        $isunknown(dram_wr_req_valid) || $isunknown(wr_ready) || $isunknown(wr_done) ||
        $isunknown(ev_rd_discard) || $isunknown(rd_busy) || $isunknown(wr_busy)))
      fail_check("unknown control output");

    if ((rst || quiet) && (rd_ready || wr_ready != 3'b000))
      fail_check("ready in reset or quiet window");
    if (quiet && !rst && cycle > reset_end + 1 && (dram_rd_req_valid || dram_wr_req_valid))
      fail_check("DRAM request in the quiet window");

    // extractor handshake
    if (rd_valid && rd_ready) begin
      rd_expect.push_back(rd_addr);
      rd_offered = 1'b0;
      reads_taken++;
      in_flight++;
      if (in_flight > in_flight_max)
        in_flight_max = in_flight;
      if (in_flight > MAX_READS)
        fail_check($sformatf("%0d reads outstanding", in_flight));
    end

    // read requests at the pins
    if (dram_rd_req_valid && !rst) begin
      if (prev_rd_wait && dram_rd_req_addr != prev_rd_addr)
        fail_check("read request changed before it was taken");
      if (dram_rd_req_ready) begin
        if (rd_expect.size() == 0) begin
          fail_check("read request that the extractor never made");
        end else begin
          expect_addr = rd_expect.pop_front();
          if (dram_rd_req_addr != expect_addr)
            fail_check("read requests out of order");
        end
        rsp_expect.push_back(dram_rd_req_addr);
        ctl_addr.push_back(dram_rd_req_addr);
        ctl_due.push_back(cycle + latency_min + int'($urandom % (latency_max - latency_min + 1)));
        ctl_stale.push_back(1'b0);
        rd_pins++;
        if (cycle >= window_start && cycle < window_start + window_len)
          window_reads++;
      end
    end else if (prev_rd_wait && !rst) begin
      fail_check("read valid dropped before it was taken");
    end
    prev_rd_wait = dram_rd_req_valid && !dram_rd_req_ready && !rst;
    prev_rd_addr = dram_rd_req_addr;

    // read data to the extractor, one cycle after the pins
    if (cycle > 0 && ev_rd_discard !== discard_next)
      fail_check("discard pulse wrong");
    if (ev_rd_discard)
      discards_seen++;
    if (rsp_valid) begin
      if (rsp_expect.size() == 0) begin
        fail_check("read data with no read outstanding");
      end else begin
        expect_addr = rsp_expect.pop_front();
        if (rsp_data != beat_of(expect_addr))
          fail_check("read data out of order or corrupted");
      end
      reads_done++;
      in_flight--;
    end
    discard_next = dram_rd_rsp_valid && quiet && !rst;
    if (discard_next)
      discards_expected++;

    // writers
    for (int s = 0; s < 3; s++) begin
      if (wr_valid[s] && wr_ready[s]) begin
        wr_addr_expect[s][wr_tail[s] % MAXQ] = wr_addr[s];
        wr_data_expect[s][wr_tail[s] % MAXQ] = wr_data[s];
        wr_strb_expect[s][wr_tail[s] % MAXQ] = wr_strb[s];
        wr_tail[s]++;
        wr_offered[s] = 1'b0;
        writes_taken++;
      end
    end
    if ($countones(wr_ready) > 1)
      fail_check("two writers taken in one cycle");
    for (int s = 0; s < 3; s++) begin
      if (wr_valid[s] && !wr_ready[s] && wr_ready != 3'b000)
        wr_passed[s]++;
      else if (wr_ready[s] || !wr_valid[s])
        wr_passed[s] = 0;
      if (wr_passed[s] > 2)
        fail_check($sformatf("writer %0d passed over three times", s));
      if (wr_valid[s] && wr_ready[s] && cycle >= window_start && cycle < window_start + window_len)
        window_source[s]++;
    end
    if (wr_valid != 3'b000 && wr_ready == 3'b000 && !rst && !quiet && !dut.wr_sk_valid_q)
      fail_check("write port idle with room and a writer waiting");

    // writes at the pins, and the done pulse in the next cycle
    if (cycle > 0 && wr_done !== done_next)
      fail_check($sformatf("wr_done %b, expected %b", wr_done, done_next));
    for (int s = 0; s < 3; s++)
      if (wr_done[s])
        dones_seen[s]++;
    done_next = '0;
    if (dram_wr_req_valid && !rst) begin
      if (prev_wr_wait && (dram_wr_req_addr != prev_wr_addr || dram_wr_req_data != prev_wr_data ||
          dram_wr_req_strb != prev_wr_strb))
        fail_check("write request changed before it was taken");
      if (dram_wr_req_ready) begin
        source = int'(dram_wr_req_addr[31:30]);
        seq = int'(dram_wr_req_addr[23:0]);
        if (source > 2 || wr_head[source] == wr_tail[source]) begin
          fail_check("write that no writer made");
        end else begin
          if (seq != wr_pins_seq[source])
            fail_check($sformatf("writer %0d out of order: %0d, expected %0d", source, seq, wr_pins_seq[source]));
          wr_pins_seq[source] = seq + 1;
          expect_addr = wr_addr_expect[source][wr_head[source] % MAXQ];
          expect_data = wr_data_expect[source][wr_head[source] % MAXQ];
          expect_strb = wr_strb_expect[source][wr_head[source] % MAXQ];
          wr_head[source]++;
          if (dram_wr_req_addr != expect_addr || dram_wr_req_data != expect_data || dram_wr_req_strb != expect_strb)
            fail_check($sformatf("write of writer %0d corrupted", source));
          done_next[source] = 1'b1;
        end
        writes_pins++;
        if (cycle >= window_start && cycle < window_start + window_len)
          window_writes++;
      end
    end else if (prev_wr_wait && !rst) begin
      fail_check("write valid dropped before it was taken");
    end
    prev_wr_wait = dram_wr_req_valid && !dram_wr_req_ready && !rst;
    prev_wr_addr = dram_wr_req_addr;
    prev_wr_data = dram_wr_req_data;
    prev_wr_strb = dram_wr_req_strb;

    // mid-traffic reset: once this cycle is judged, everything in flight is forgotten and
    // the controller's answers still due are stale
    if (forget && rst) begin
      forget = 1'b0;
      rd_expect.delete();
      rsp_expect.delete();
      for (int i = 0; i < ctl_stale.size(); i++)
        ctl_stale[i] = 1'b1;
      in_flight = 0;
      rd_offered = 1'b0;
      for (int s = 0; s < 3; s++) begin
        wr_head[s] = wr_tail[s];
        wr_pins_seq[s] = wr_seq[s];
        wr_passed[s] = 0;
        wr_offered[s] = 1'b0;
      end
      done_next = '0;
      discard_next = 1'b0;
      prev_rd_wait = 1'b0;
      prev_wr_wait = 1'b0;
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
    if (cycle < 8) begin
      rst = 1'b1;
    end else if (reset_at > 0 && reads_taken >= reset_at && reset_end < 0) begin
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

    // extractor: a read stays offered until it is taken
    if (!rd_offered && !stop && reads_taken < reads_total && (chance(p_rd) == 1 || cycle == 8) &&
        !(reset_end >= 0 && cycle < quiet_end + 4)) begin
      rd_offered = 1'b1;
      rd_addr = $urandom;
    end
    rd_valid = rd_offered;

    // writers: each numbers its writes in its address
    for (int s = 0; s < 3; s++) begin
      if (!wr_offered[s] && !stop && writes_taken < writes_total && (chance(p_wr) == 1 || cycle == 8)) begin
        wr_offered[s] = 1'b1;
        wr_addr[s] = {2'(s), 6'($urandom), 24'(wr_seq[s])};
        wr_data[s] = random_beat();
        wr_strb[s] = {$urandom, $urandom};
        wr_seq[s]++;
      end
      wr_valid[s] = wr_offered[s];
    end

    // controller: reads answered in order, no earlier than due, one a cycle; in the reset
    // test a stray beat also arrives in the last cycle of the quiet window
    dram_rd_rsp_valid = 1'b0;
    if (quiet_end >= 0 && cycle == quiet_end - 1) begin
      dram_rd_rsp_valid = 1'b1;
      dram_rd_rsp_data = random_beat();
    end else if (ctl_addr.size() > 0 && ctl_due[0] <= cycle) begin
      dram_rd_rsp_valid = 1'b1;
      dram_rd_rsp_data = beat_of(ctl_addr[0]);
      void'(ctl_addr.pop_front());
      void'(ctl_due.pop_front());
      void'(ctl_stale.pop_front());
    end else begin
      dram_rd_rsp_data = random_beat();
    end
    dram_rd_req_ready = (chance(p_rd_ready) == 1);
    dram_wr_req_ready = (chance(p_wr_ready) == 1);
  end

  // RUN AND FINAL CHECKS
  initial begin
    int drained_at;
    drained_at = -1;

    while (cycle < run_limit) begin
      @(posedge clk);
      if (reads_taken >= reads_total && writes_taken >= writes_total && !rd_offered && wr_offered[0] == 1'b0 &&
          wr_offered[1] == 1'b0 && wr_offered[2] == 1'b0)
        stop = 1'b1;
      if (stop && !rd_busy && !wr_busy && ctl_addr.size() == 0 && !rst && !quiet) begin
        drained_at = cycle;
        break;
      end
    end

    repeat (20) @(posedge clk);

    if (drained_at < 0)
      fail_check($sformatf("not drained after %0d cycles", run_limit));
    if (rsp_expect.size() != 0 || rd_expect.size() != 0)
      fail_check("reads lost");
    for (int s = 0; s < 3; s++) begin
      if (wr_head[s] != wr_tail[s])
        fail_check($sformatf("writes of writer %0d lost", s));
    end
    if (discards_seen != discards_expected)
      fail_check($sformatf("%0d discards seen, %0d expected", discards_seen, discards_expected));
    if (test_name == "limit" && in_flight_max != MAX_READS)
      fail_check($sformatf("at most %0d reads outstanding, the limit is %0d", in_flight_max, MAX_READS));
    if (test_name == "reset" && discards_seen == 0)
      fail_check("no stale read data reached the quiet window");
    if (test_name == "rate") begin
      $display("FIGURE read_beats_per_cycle %0.3f", real'(window_reads) / real'(window_len));
      $display("FIGURE write_beats_per_cycle %0.3f", real'(window_writes) / real'(window_len));
      if (window_reads < window_len - 2 || window_writes < window_len - 2)
        fail_check("port below one beat a cycle");
      for (int s = 0; s < 3; s++)
        if (window_source[s] < window_len / 3 - 2)
          fail_check($sformatf("writer %0d got %0d of %0d writes", s, window_source[s], window_writes));
    end

    $display("reads %0d done %0d at most %0d outstanding, writes %0d, done pulses %0d %0d %0d, discards %0d, cycles %0d",
             reads_taken, reads_done, in_flight_max, writes_pins, dones_seen[0], dones_seen[1], dones_seen[2],
             discards_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
