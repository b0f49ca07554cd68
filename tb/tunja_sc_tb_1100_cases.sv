module tunja_sc_tb_1100_cases;

  timeunit 1ns;
  timeprecision 1ps;

  import tunja_sc_tb_pkg::R_CTRL, tunja_sc_tb_pkg::R_STATUS, tunja_sc_tb_pkg::R_DATA_BASE,
         tunja_sc_tb_pkg::R_RMAP_BASE, tunja_sc_tb_pkg::R_COLD_AGE, tunja_sc_tb_pkg::R_DRAIN,
         tunja_sc_tb_pkg::R_FLUSH_WAIT, tunja_sc_tb_pkg::R_CMD, tunja_sc_tb_pkg::R_ARG_LO,
         tunja_sc_tb_pkg::R_ARG_HI, tunja_sc_tb_pkg::R_TABLE_LO, tunja_sc_tb_pkg::R_TABLE_HI,
         tunja_sc_tb_pkg::R_FREE_PUSH, tunja_sc_tb_pkg::R_RELEASED_POP,
         tunja_sc_tb_pkg::R_CNT_MOVED, tunja_sc_tb_pkg::R_CNT_CLOSED, tunja_sc_tb_pkg::R_ID,
         tunja_sc_tb_pkg::R_IRQ_STATUS, tunja_sc_tb_pkg::R_IRQ_ENABLE,
         tunja_sc_tb_pkg::R_CNT_DISCARDED;
  import tunja_sc_tb_pkg::OP_INIT, tunja_sc_tb_pkg::OP_OPEN, tunja_sc_tb_pkg::OP_CLOSE,
         tunja_sc_tb_pkg::OP_READ, tunja_sc_tb_pkg::OP_EPOCH, tunja_sc_tb_pkg::OP_WRITE;
  import tunja_sc_tb_pkg::ST_CLOSED, tunja_sc_tb_pkg::ST_VICTIM;
  import tunja_sc_tb_pkg::RESP_OK, tunja_sc_tb_pkg::RESP_SLVERR;
  import tunja_sc_tb_pkg::SEG_SLOTS, tunja_sc_tb_pkg::MAP_BEATS, tunja_sc_tb_pkg::SEG_BEATS;

  localparam int unsigned DATA_BASE = 32'h1000_0000;
  localparam int unsigned RMAP_BASE = 32'h0800_0000;

  // CLOCK AND RESET
  real             period_ns = 0.909;
  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  string           test = "";
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 200000;
  int              errors = 0;
  int              reset_cycles = 16;
  longint unsigned reset_rise = 0;

  // DRAM SIDE
  logic         dram_rd_req_valid;
  logic         dram_rd_req_ready = 1'b0;
  logic [31:0]  dram_rd_req_addr;
  logic         dram_rd_rsp_valid = 1'b0;
  logic [511:0] dram_rd_rsp_data = '0;
  logic         dram_wr_req_valid;
  logic         dram_wr_req_ready = 1'b0;
  logic [31:0]  dram_wr_req_addr;
  logic [511:0] dram_wr_req_data;
  logic [63:0]  dram_wr_req_strb;

  // TRANSLATION SIDE
  logic         cas_req_valid;
  logic         cas_req_ready = 1'b0;
  logic [4:0]   cas_req_tag;
  logic [30:0]  cas_req_line;
  logic [31:0]  cas_req_expected;
  logic [31:0]  cas_req_new;
  logic [13:0]  cas_req_slot;
  logic         cas_rsp_valid = 1'b0;
  logic [4:0]   cas_rsp_tag = '0;
  logic         cas_rsp_pass = 1'b0;
  logic         ntc_valid = 1'b0;
  logic [31:0]  ntc_location = '0;
  logic [13:0]  ntc_slot = '0;

  // AXI4-LITE
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  logic         clk_axi_phase;
  logic [15:0]  scan_out;

  tunja_sc dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .cas_req_valid     (cas_req_valid),
    .cas_req_ready     (cas_req_ready),
    .cas_req_tag       (cas_req_tag),
    .cas_req_line      (cas_req_line),
    .cas_req_expected  (cas_req_expected),
    .cas_req_new       (cas_req_new),
    .cas_req_slot      (cas_req_slot),
    .cas_rsp_valid     (cas_rsp_valid),
    .cas_rsp_tag       (cas_rsp_tag),
    .cas_rsp_pass      (cas_rsp_pass),
    .ntc_valid         (ntc_valid),
    .ntc_line          (31'h0),
    .ntc_location      (ntc_location),
    .ntc_slot          (ntc_slot),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .clk_axi_phase     (clk_axi_phase),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk)
    cycle = cycle + 1;

  always @(negedge clk) begin
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      reset_rise = cycle;
    end
  end

  // OUTPUT CHECKS
  // The edges are counted at the rising edge, where rst_n is settled, and the outputs are
  // judged at the falling edge.
  int released_edges = 0;
  int low_edges = 0;
  bit outputs_judged = 1'b0;

  // The first edge that finds the reset count at zero begins the first cycle in which rst_n
  // is high, since the count reaches zero at the falling edge before.
  always @(posedge clk) begin
    if (rst_n && released_edges < 4)
      released_edges++;
    low_edges = rst_n ? 0 : low_edges + 1;
    if (reset_cycles == 0)
      outputs_judged = 1'b1;
  end

  // Every control output and clk_axi_phase is judged from the first cycle in which rst_n is
  // high after the power-up reset. From X the divider is high from the first edge of that
  // reset, so the AXI4-Lite port and clk_axi_phase are known well before.
  always @(negedge clk) begin
    if (outputs_judged) begin
      if ($isunknown({dram_rd_req_valid, dram_wr_req_valid, cas_req_valid, s_axil_awready,
                      s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq,
                      scan_out}))
        fail("control output unknown after the power-up reset");
      if ($isunknown(clk_axi_phase))
        fail("clk_axi_phase unknown after the power-up reset");
      if (dram_rd_req_valid === 1'b1 && $isunknown(dram_rd_req_addr))
        fail("DRAM read address unknown");
      if (dram_wr_req_valid === 1'b1) begin
        if ($isunknown({dram_wr_req_addr, dram_wr_req_strb}))
          fail("DRAM write address or strobes unknown");
        for (int b = 0; b < 64; b++)
          if (dram_wr_req_strb[b] === 1'b1 && $isunknown(dram_wr_req_data[8*b +: 8]))
            fail("DRAM write data unknown in an enabled byte");
      end
      if (cas_req_valid === 1'b1 &&
          $isunknown({cas_req_tag, cas_req_line, cas_req_expected, cas_req_new, cas_req_slot}))
        fail("CAS request field unknown");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
        fail("AXI write response unknown");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp}))
        fail("AXI read data unknown");
    end

    // Reset from running
    if (released_edges >= 1 && !rst_n && low_edges >= 2 &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
         s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0))
      fail($sformatf("AXI ready or valid output or irq not low %0d edges into a reset from running",
                     low_edges));
  end

  // FORMATS
  function automatic logic [31:0] make_loc(int seg, int offset, int size);
    return {seg[12:0], offset[15:0], 2'(size - 1), 1'b0};
  endfunction

  function automatic logic [63:0] make_entry(int unsigned line, int offset, int size, bit live,
                                             bit last);
    return {12'h0, last, 1'b0, live, 2'(size - 1), offset[15:0], line[30:0]};
  endfunction

  function automatic int unsigned map_beat(int seg, int slot);
    return RMAP_BASE + seg * MAP_BEATS + slot / 8;
  endfunction

  function automatic bit map_of(int unsigned addr, output int seg, output int beat);
    longint offset;
    offset = longint'(addr) - longint'(RMAP_BASE);
    seg = int'(offset >> 11);
    beat = int'(offset & 2047);
    return offset >= 0 && offset < 8192 * MAP_BEATS;
  endfunction

  // DRAM MODEL
  // Driven and sampled at the falling edge. Unwritten beats read as zeros.
  logic [511:0]    dram [int unsigned];
  int              dram_latency = 40;
  longint unsigned rd_due [$];
  logic [511:0]    rd_data [$];
  int              rd_outstanding = 0;
  int              rd_outstanding_max = 0;
  bit              rd_logging = 0;
  int unsigned     rd_log_addr [$];
  longint unsigned rd_log_at [$];

  function automatic void put_entry(int seg, int slot, logic [63:0] entry);
    logic [511:0] beat;
    beat = dram.exists(map_beat(seg, slot)) ? dram[map_beat(seg, slot)] : '0;
    beat[64 * (slot % 8) +: 64] = entry;
    dram[map_beat(seg, slot)] = beat;
  endfunction

  bit              dram_hold = 0;
  bit              dram_wr_hold = 0;
  int              wr_accepted = 0;

  always @(negedge clk) begin
    logic [511:0] beat;
    dram_wr_req_ready = !dram_wr_hold;
    if (rst_n && dram_wr_req_valid === 1'b1 && !dram_wr_hold) begin
      wr_accepted++;
      beat = dram.exists(dram_wr_req_addr) ? dram[dram_wr_req_addr] : '0;
      for (int b = 0; b < 64; b++)
        if (dram_wr_req_strb[b])
          beat[8 * b +: 8] = dram_wr_req_data[8 * b +: 8];
      dram[dram_wr_req_addr] = beat;
    end

    if (rd_due.size() > 0 && rd_due[0] <= cycle) begin
      dram_rd_rsp_valid = 1'b1;
      dram_rd_rsp_data = rd_data.pop_front();
      void'(rd_due.pop_front());
      rd_outstanding--;
    end else begin
      dram_rd_rsp_valid = 1'b0;
    end

    dram_rd_req_ready = !dram_hold;
    if (rst_n && dram_rd_req_valid === 1'b1 && !dram_hold) begin
      rd_due.push_back(cycle + longint'(dram_latency));
      rd_data.push_back(dram.exists(dram_rd_req_addr) ? dram[dram_rd_req_addr] : '0);
      rd_outstanding++;
      if (rd_outstanding > rd_outstanding_max)
        rd_outstanding_max = rd_outstanding;
      if (rd_logging) begin
        rd_log_addr.push_back(dram_rd_req_addr);
        rd_log_at.push_back(cycle);
      end
    end
  end

  // TRANSLATION MODEL
  // A swap passes when the pointer holds the expected location, and then moves it.
  int              xlat_latency = 32;
  bit              xlat_hold = 0;
  logic [31:0]     pointer [int unsigned];
  bit              cas_busy [32];
  longint unsigned cas_due [32];
  logic [30:0]     cas_line [32];
  logic [31:0]     cas_expected [32];
  logic [31:0]     cas_new [32];
  int              cas_requests = 0;
  int              cas_passes = 0;
  longint unsigned last_cas_response = 0;
  int              dest_lines [int];

  always @(negedge clk) begin
    int pick;
    pick = -1;
    for (int t = 0; t < 32; t++)
      if (cas_busy[t] && cas_due[t] <= cycle && (pick < 0 || cas_due[t] < cas_due[pick]))
        pick = t;
    cas_rsp_valid = 1'b0;
    if (pick >= 0) begin
      cas_rsp_valid = 1'b1;
      cas_rsp_tag = 5'(pick);
      cas_rsp_pass = pointer.exists(cas_line[pick]) && pointer[cas_line[pick]] == cas_expected[pick];
      if (cas_rsp_pass) begin
        pointer[cas_line[pick]] = cas_new[pick];
        cas_passes++;
      end
      cas_busy[pick] = 0;
      last_cas_response = cycle;
    end

    cas_req_ready = !xlat_hold;
    if (rst_n && cas_req_valid === 1'b1 && !xlat_hold) begin
      if (cas_busy[cas_req_tag])
        fail($sformatf("CAS tag %0d reused while outstanding", cas_req_tag));
      cas_busy[cas_req_tag] = 1;
      cas_due[cas_req_tag] = cycle + longint'(xlat_latency);
      cas_line[cas_req_tag] = cas_req_line;
      cas_expected[cas_req_tag] = cas_req_expected;
      cas_new[cas_req_tag] = cas_req_new;
      cas_requests++;
      dest_lines[int'(cas_req_new[31:19])]++;
    end
  end

  initial
    for (int t = 0; t < 32; t++)
      cas_busy[t] = 0;

  // AXI4-LITE MASTER
  // Inputs change in the clk cycle that starts a clk_axi period and are judged in the cycle
  // that ends one.
  task automatic wait_phase(input logic level);
    int n;
    n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (clk_axi_phase !== level && n < 64);
    if (n >= 64)
      fail("clk_axi_phase stopped toggling");
  endtask

  // The acting edge ends the cycle given in acted_at.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output int resp,
                           output longint unsigned acted_at);
    bit aw_done;
    bit w_done;
    int waited;
    resp = -1;
    acted_at = 0;
    wait_phase(1'b1);
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    forever begin
      wait_phase(1'b0);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1;
      if (aw_done && w_done && acted_at == 0)
        acted_at = cycle + 3;
      if (s_axil_bvalid === 1'b1) begin
        resp = int'(s_axil_bresp);
        wait_phase(1'b1);
        break;
      end
      wait_phase(1'b1);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI write to %h not answered", addr));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    bit ar_done;
    int waited;
    resp = -1;
    data = '0;
    wait_phase(1'b1);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    ar_done = 0;
    waited = 0;
    forever begin
      wait_phase(1'b0);
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        ar_done = 1;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = int'(s_axil_rresp);
        wait_phase(1'b1);
        break;
      end
      wait_phase(1'b1);
      if (ar_done)
        s_axil_arvalid = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI read of %h not answered", addr));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    longint unsigned acted_at;
    axi_write(addr, data, resp, acted_at);
    if (resp != RESP_OK)
      fail($sformatf("write of %h to register %h answered %0d", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OK)
      fail($sformatf("read of register %h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want)
      fail($sformatf("%s reads %0d (%h), expected %0d", what, data, data, want));
  endtask

  function automatic logic [31:0] cmd_word(int op, int seg);
    return {3'b000, seg[12:0], 13'h0, op[2:0]};
  endfunction

  // A command that a full queue refuses is written again.
  task automatic command(input int op, input int seg);
    int resp;
    longint unsigned acted_at;
    for (int tries = 0; tries < 2000; tries++) begin
      axi_write(R_CMD, cmd_word(op, seg), resp, acted_at);
      if (resp == RESP_OK)
        return;
      if (resp != RESP_SLVERR)
        break;
      repeat (16) @(negedge clk);
    end
    fail($sformatf("command %0d on segment %0d never taken", op, seg));
  endtask

  task automatic close_segment(input int seg, input int lines, input int granules);
    reg_write(R_ARG_LO, {15'(lines), 17'(granules)});
    reg_write(R_ARG_HI, 32'h0);
    command(OP_CLOSE, seg);
  endtask

  task automatic table_read(input int seg, output logic [38:0] entry);
    logic [31:0] high;
    logic [31:0] low;
    command(OP_READ, seg);
    for (int polls = 0; polls < 1000; polls++) begin
      reg_read(R_TABLE_HI, high);
      if (high[31])
        break;
    end
    if (!high[31])
      fail($sformatf("READ of segment %0d never completed", seg));
    reg_read(R_TABLE_LO, low);
    entry = {high[6:0], low};
  endtask

  task automatic run_init();
    logic [31:0] status;
    command(OP_INIT, 0);
    do
      reg_read(R_STATUS, status);
    while (status[0]);
  endtask

  task automatic wait_reset_done();
    while (!rst_n)
      @(negedge clk);
    repeat (16) @(negedge clk);
  endtask

  task automatic setup();
    wait_reset_done();
    reg_write(R_DATA_BASE, DATA_BASE);
    reg_write(R_RMAP_BASE, RMAP_BASE);
    run_init();
  endtask

  // Lines of one granule, or of two, placed one after another from offset 0. A slot that
  // is not live keeps its line's place. With end set, the entry after the last is the end.
  // The line of wide_slot, if any, is two granules long.
  task automatic fill_segment(input int seg, input int lines, input int size, input bit end_entry,
                              input int live_every, input int live_at, input int wide_slot = -1);
    int unsigned line;
    int offset;
    int line_size;
    bit live;
    offset = 0;
    for (int slot = 0; slot < lines; slot++) begin
      line = 32'h0100_0000 + seg * SEG_SLOTS + slot;
      line_size = slot == wide_slot ? 2 : size;
      live = live_every == 0 || slot % live_every == live_at;
      put_entry(seg, slot, make_entry(line, offset, line_size, live, 0));
      if (live)
        pointer[line] = make_loc(seg, offset, line_size);
      offset += line_size;
    end
    if (end_entry && lines < SEG_SLOTS)
      put_entry(seg, lines, make_entry(0, 0, 1, 0, 1));
  endtask

  // Map beat 0 of seg requested since the log started
  function automatic longint signed first_map_read(int seg);
    int map_seg;
    int beat;
    foreach (rd_log_addr[i])
      if (map_of(rd_log_addr[i], map_seg, beat) && map_seg == seg && beat == 0)
        return longint'(rd_log_at[i]);
    return -1;
  endfunction

  // DESTINATION FILLED TO 16,384 LINES
  // Once the last swap into a full destination has resolved, its entry is CLOSED with the
  // passed totals, whether or not its stream gets another line. With a two-granule line at
  // wide_slot the destination's last line ends inside a beat.
  task automatic test_full_destination(input int wide_slot);
    localparam int VICTIM = 10;
    logic [38:0] entry;
    int destination;
    int granules;
    longint unsigned start;
    granules = SEG_SLOTS + int'(wide_slot >= 0);
    dram_latency = 20;
    xlat_latency = 6;
    setup();
    reg_write(R_COLD_AGE, 31);
    reg_write(R_FLUSH_WAIT, 32);
    for (int seg = 100; seg < 104; seg++)
      reg_write(R_FREE_PUSH, seg);
    reg_write(R_CTRL, 32'h81);
    fill_segment(VICTIM, SEG_SLOTS, 1, 0, 0, 0, wide_slot);
    command(OP_OPEN, VICTIM);
    rd_logging = 1;
    close_segment(VICTIM, SEG_SLOTS, granules);

    // Keep the destination out of the next nominations once it closes
    start = cycle;
    while (first_map_read(VICTIM) < 0 && cycle < start + 60000)
      repeat (64) @(negedge clk);
    if (first_map_read(VICTIM) < 0) begin
      fail($sformatf("segment %0d never nominated", VICTIM));
      return;
    end
    reg_write(R_CTRL, 32'h01);

    while (cas_passes < SEG_SLOTS && cycle < start + 150000)
      repeat (64) @(negedge clk);
    if (cas_passes < SEG_SLOTS) begin
      fail($sformatf("%0d of %0d swaps passed", cas_passes, SEG_SLOTS));
      return;
    end
    if (dest_lines.size() != 1) begin
      fail($sformatf("the %0d lines went to %0d destinations, not to one", SEG_SLOTS,
                     dest_lines.size()));
      return;
    end
    void'(dest_lines.first(destination));
    while (cycle < last_cas_response + 5000)
      @(negedge clk);

    expect_reg(R_CNT_MOVED, SEG_SLOTS, "CNT_LINES_MOVED");
    table_read(destination, entry);
    if (entry[38:37] != 2'(ST_CLOSED) || entry[31:17] != 15'(SEG_SLOTS) ||
        entry[16:0] != 17'(granules))
      fail($sformatf("destination %0d, full with %0d passed lines of %0d granules, reads state %0d with %0d lines and %0d granules 5,000 cycles after its last swap; expected CLOSED (2) with %0d and %0d",
                     destination, SEG_SLOTS, granules, entry[38:37], entry[31:17], entry[16:0],
                     SEG_SLOTS, granules));
    expect_reg(R_CNT_CLOSED, 1, "CNT_DEST_CLOSED");
  endtask

  // DESTINATION CHANGE INSIDE A SOURCE BEAT
  // Data of every granule, from its line and its place in the line
  function automatic logic [127:0] granule_data(int unsigned line, int g);
    return {line, 32'hC0DE_0000 | 32'(g), ~line, line * 32'h9E37_79B1};
  endfunction

  // Writes the data of the lines that fill_segment laid out with the same arguments.
  task automatic put_segment_data(input int seg, input int lines, input int size,
                                  input int wide_slot = -1);
    int unsigned line;
    int unsigned addr;
    int offset;
    int line_size;
    logic [511:0] beat;
    offset = 0;
    for (int slot = 0; slot < lines; slot++) begin
      line = 32'h0100_0000 + seg * SEG_SLOTS + slot;
      line_size = slot == wide_slot ? 2 : size;
      for (int g = 0; g < line_size; g++) begin
        addr = DATA_BASE + seg * SEG_BEATS + (offset + g) / 4;
        beat = dram.exists(addr) ? dram[addr] : '0;
        beat[128 * ((offset + g) % 4) +: 128] = granule_data(line, g);
        dram[addr] = beat;
      end
      offset += line_size;
    end
  endtask

  // One stream takes the lead lines of a first victim and then all 16,384 one-granule lines
  // of a second, so its first destination fills inside the second victim, at a source beat
  // that holds the destination's last lines and then lines of the next destination. With a
  // two-granule line at wide_slot of the second victim the first destination ends inside a
  // beat. Every line must land in stream order, in slots and granules that run on without a
  // gap from the start of each destination, with its own data, its map entry and its
  // pointer; the first destination closes with 16,384 lines.
  task automatic test_switch_in_beat(input int lead, input int wide_slot);
    localparam int FIRST = 10;
    localparam int SECOND = 11;
    int unsigned order [$];
    int sizes [int unsigned];
    int dests [2];
    int lines [2];
    int granules [2];
    int total;
    int bad;
    int seg;
    int offset;
    int size;
    int slot;
    int index;
    int unsigned line;
    int unsigned addr;
    logic [511:0] beat;
    logic [63:0] entry;
    logic [63:0] want;
    logic [38:0] table_entry;
    longint unsigned start;
    total = lead + SEG_SLOTS;
    dram_latency = 20;
    xlat_latency = 6;
    setup();
    reg_write(R_COLD_AGE, 31);
    reg_write(R_FLUSH_WAIT, 32);
    for (int s = 100; s < 104; s++)
      reg_write(R_FREE_PUSH, s);
    reg_write(R_CTRL, 32'h81);
    fill_segment(FIRST, lead, 1, 1, 0, 0);
    put_segment_data(FIRST, lead, 1);
    fill_segment(SECOND, SEG_SLOTS, 1, 0, 0, 0, wide_slot);
    put_segment_data(SECOND, SEG_SLOTS, 1, wide_slot);
    for (int i = 0; i < lead; i++) begin
      order.push_back(32'h0100_0000 + FIRST * SEG_SLOTS + i);
      sizes[order[$]] = 1;
    end
    for (int i = 0; i < SEG_SLOTS; i++) begin
      order.push_back(32'h0100_0000 + SECOND * SEG_SLOTS + i);
      sizes[order[$]] = i == wide_slot ? 2 : 1;
    end

    // The first victim sits in bucket 0 and the second in bucket 4, so the first is taken
    // in a pass ahead of the second.
    rd_logging = 1;
    command(OP_OPEN, FIRST);
    command(OP_OPEN, SECOND);
    close_segment(FIRST, lead, lead);
    close_segment(SECOND, SEG_SLOTS, SEG_SLOTS + int'(wide_slot >= 0));
    start = cycle;
    while (first_map_read(SECOND) < 0 && cycle < start + 60000)
      repeat (64) @(negedge clk);
    if (first_map_read(FIRST) < 0 || first_map_read(SECOND) < 0) begin
      fail($sformatf("segments %0d and %0d not both nominated", FIRST, SECOND));
      return;
    end
    if (first_map_read(SECOND) < first_map_read(FIRST))
      fail($sformatf("segment %0d nominated ahead of segment %0d", SECOND, FIRST));
    // Keep the full destination out of the next nominations once it closes
    reg_write(R_CTRL, 32'h01);

    while (cas_passes < total && cycle < start + 150000)
      repeat (64) @(negedge clk);
    if (cas_passes < total)
      fail($sformatf("%0d of %0d swaps passed", cas_passes, total));
    while (cycle < last_cas_response + 5000)
      @(negedge clk);
    expect_reg(R_CNT_MOVED, total, "CNT_LINES_MOVED");

    // Walk the stream in order through both destinations.
    dests = '{-1, -1};
    lines = '{0, 0};
    granules = '{0, 0};
    bad = 0;
    index = 0;
    offset = 0;
    slot = 0;
    foreach (order[i]) begin
      line = order[i];
      if (!pointer.exists(line)) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("line %h has no pointer", line));
        continue;
      end
      seg = int'(pointer[line][31:19]);
      size = int'(pointer[line][2:1]) + 1;
      if (seg == FIRST || seg == SECOND) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("line %h, stream line %0d, still points into victim %0d", line, i, seg));
        continue;
      end
      if (dests[0] < 0)
        dests[0] = seg;
      if (seg != dests[index]) begin
        if (index == 0 && dests[1] < 0) begin
          index = 1;
          dests[1] = seg;
          offset = 0;
          slot = 0;
        end else begin
          bad++;
          if (bad <= 8)
            fail($sformatf("line %h, stream line %0d, in segment %0d after lines of segment %0d",
                           line, i, seg, dests[index]));
          continue;
        end
      end
      if (size != sizes[line] || int'(pointer[line][18:3]) != offset) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("line %h, stream line %0d, of %0d granules at %h: expected granule %0d of segment %0d",
                         line, i, sizes[line], pointer[line], offset, seg));
      end
      for (int g = 0; g < size; g++) begin
        addr = DATA_BASE + seg * SEG_BEATS + (int'(pointer[line][18:3]) + g) / 4;
        beat = dram.exists(addr) ? dram[addr] : '0;
        if (beat[128 * ((int'(pointer[line][18:3]) + g) % 4) +: 128] !== granule_data(line, g)) begin
          bad++;
          if (bad <= 8)
            fail($sformatf("line %h, stream line %0d, at %h: granule %0d in DRAM does not hold its data",
                           line, i, pointer[line], g));
          break;
        end
      end
      addr = RMAP_BASE + seg * MAP_BEATS + slot / 8;
      entry = dram.exists(addr) ? dram[addr][64 * (slot % 8) +: 64] : '0;
      want = make_entry(line, int'(pointer[line][18:3]), size, 1, 0);
      if ((entry & ~(64'd1 << 50)) !== want) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("line %h, stream line %0d: map entry %0d of segment %0d reads %h, expected %h (bit 50 aside)",
                         line, i, slot, seg, entry, want));
      end
      lines[index]++;
      granules[index] += size;
      offset += size;
      slot++;
    end
    $display("destination change after %0d lead lines: %0d lines and %0d granules in segment %0d, %0d and %0d in segment %0d",
             lead, lines[0], granules[0], dests[0], lines[1], granules[1], dests[1]);
    if (bad > 0)
      fail($sformatf("%0d lines misplaced or lost", bad));
    if (lines[0] != SEG_SLOTS || lines[1] != lead)
      fail($sformatf("destinations took %0d and %0d lines, expected %0d and %0d", lines[0],
                     lines[1], SEG_SLOTS, lead));
    if (dests[0] >= 0) begin
      table_read(dests[0], table_entry);
      if (table_entry[38:37] != 2'(ST_CLOSED) || table_entry[31:17] != 15'(SEG_SLOTS) ||
          table_entry[16:0] != 17'(granules[0]))
        fail($sformatf("destination %0d reads state %0d with %0d lines and %0d granules; expected CLOSED (2) with %0d and %0d",
                       dests[0], table_entry[38:37], table_entry[31:17], table_entry[16:0],
                       SEG_SLOTS, granules[0]));
    end
    expect_reg(R_CNT_CLOSED, 1, "CNT_DEST_CLOSED");
  endtask

  // CLOSE IN THE SWEEP AFTER RESET
  // A CLOSE taken while every slot is in the sweep after reset still leads to a pass, which
  // nominates the segment.
  task automatic test_close_in_sweep();
    localparam int SEGMENT = 300;
    int resp;
    longint unsigned acted_at;
    longint unsigned start;
    logic [31:0] data;
    xlat_latency = 36;
    dram_latency = 44;
    setup();
    fill_segment(SEGMENT, 10, 2, 1, 0, 0);
    command(OP_OPEN, SEGMENT);

    @(negedge clk);
    reset_cycles = 8;
    while (rst_n)
      @(negedge clk);
    while (!rst_n)
      @(negedge clk);
    reg_write(R_DATA_BASE, DATA_BASE);
    reg_write(R_RMAP_BASE, RMAP_BASE);
    reg_write(R_FREE_PUSH, 400);
    reg_write(R_FREE_PUSH, 401);
    reg_write(R_CTRL, 32'h81);
    reg_write(R_ARG_LO, {15'd10, 17'd20});
    rd_logging = 1;
    axi_write(R_CMD, cmd_word(OP_CLOSE, SEGMENT), resp, acted_at);
    if (resp != RESP_OK)
      fail($sformatf("CLOSE of segment %0d answered %0d", SEGMENT, resp));
    $display("CLOSE of segment %0d acted %0d cycles after rst_n rose", SEGMENT,
             acted_at - reset_rise);
    if (acted_at - reset_rise >= 256)
      fail("the CLOSE acted after the bitmap sweep of reset had ended");

    start = cycle;
    while (first_map_read(SEGMENT) < 0 && cycle < start + 60000)
      repeat (64) @(negedge clk);
    if (first_map_read(SEGMENT) < 0) begin
      fail($sformatf("segment %0d, closed %0d cycles after reset with cleaning enabled, has no map read within 60,000 cycles",
                     SEGMENT, acted_at - reset_rise));
      return;
    end
    do begin
      repeat (256) @(negedge clk);
      reg_read(R_RELEASED_POP, data);
    end while (!data[31] && cycle < start + 100000);
    if (!data[31] || data[12:0] != 13'(SEGMENT))
      fail($sformatf("segment %0d not released after its cleaning (RELEASED_POP %h)", SEGMENT,
                     data));
  endtask

  // EIGHT VICTIM SLOTS
  // With eleven CLOSED segments in bucket 0 and every victim held in its slot, the
  // nominations fill all eight slots.
  task automatic test_eight_victims();
    int segments [11] = '{17, 530, 1290, 2100, 3333, 4001, 4999, 5500, 6543, 7001, 8190};
    logic [31:0] status;
    logic [38:0] entry;
    int most;
    int victims;
    int closed;
    longint unsigned start;
    xlat_hold = 1;
    dram_latency = 44;
    setup();
    reg_write(R_DRAIN, 16);
    for (int seg = 1000; seg < 1008; seg++)
      reg_write(R_FREE_PUSH, seg);
    reg_write(R_CTRL, 32'h80);
    foreach (segments[i]) begin
      fill_segment(segments[i], 1 + i % 10, 1, 1, 0, 0);
      close_segment(segments[i], 1 + i % 10, 1 + i % 10);
    end
    reg_write(R_CTRL, 32'h81);
    command(OP_EPOCH, 0);

    most = 0;
    start = cycle;
    while (most < 8 && cycle < start + 60000) begin
      repeat (256) @(negedge clk);
      reg_read(R_STATUS, status);
      if (int'(status[7:4]) > most)
        most = int'(status[7:4]);
    end
    if (most < 8)
      fail($sformatf("STATUS.VICTIMS reached at most %0d in 60,000 cycles with eleven CLOSED segments in bucket 0, expected 8",
                     most));
    victims = 0;
    closed = 0;
    foreach (segments[i]) begin
      table_read(segments[i], entry);
      victims += int'(entry[38:37] == 2'(ST_VICTIM));
      closed += int'(entry[38:37] == 2'(ST_CLOSED));
    end
    if (victims != 8 || closed != 3)
      fail($sformatf("of the eleven segments %0d read VICTIM and %0d CLOSED, expected 8 and 3",
                     victims, closed));
  endtask

  // MAP READ RATE
  // A victim with few live lines has its map read at one beat a cycle at the read latency
  // given (44, that of the grade's workload, by default).
  task automatic test_map_rate();
    localparam int VICTIM = 20;
    int map_seg;
    int beat;
    int first;
    int last;
    int beats;
    bit seen [int unsigned];
    longint unsigned start;
    real rate;
    if (!$value$plusargs("latency=%d", dram_latency))
      dram_latency = 44;
    xlat_latency = 36;
    setup();
    for (int seg = 100; seg < 104; seg++)
      reg_write(R_FREE_PUSH, seg);
    fill_segment(VICTIM, SEG_SLOTS, 1, 0, 512, 7);
    reg_write(R_CTRL, 32'h81);
    rd_logging = 1;
    close_segment(VICTIM, 32, 32);

    start = cycle;
    forever begin
      repeat (256) @(negedge clk);
      last = -1;
      foreach (rd_log_addr[i])
        if (map_of(rd_log_addr[i], map_seg, beat) && map_seg == VICTIM && beat == MAP_BEATS - 1)
          last = i;
      if (last >= 0 || cycle > start + 80000)
        break;
    end
    if (last < 0) begin
      fail($sformatf("map of segment %0d not read to its last beat", VICTIM));
      return;
    end
    first = -1;
    foreach (rd_log_addr[i])
      if (map_of(rd_log_addr[i], map_seg, beat) && map_seg == VICTIM && beat == 0) begin
        first = i;
        break;
      end

    // Every beat counts once, map or data, so a fetch that goes back adds nothing.
    beats = 0;
    for (int i = first; i <= last; i++)
      if (!seen.exists(rd_log_addr[i])) begin
        seen[rd_log_addr[i]] = 1;
        beats++;
      end
    rate = real'(beats) / real'(rd_log_at[last] - rd_log_at[first] + 1);
    $display("map of %0d beats with 32 live lines at a read latency of %0d cycles: %0d beats in %0d cycles (%.2f a cycle), at most %0d reads outstanding",
             MAP_BEATS, dram_latency, beats, rd_log_at[last] - rd_log_at[first] + 1, rate,
             rd_outstanding_max);
    if (rate < 0.97)
      fail($sformatf("map read at %.2f beats a cycle at a read latency of %0d cycles, expected one beat a cycle",
                     rate, dram_latency));
  endtask

  // EPOCH THROUGH THE COMMAND QUEUE
  // An EPOCH is queued like every other command: a full queue refuses it, it runs after the
  // commands queued before it, and every EPOCH answered OKAY advances the epoch exactly
  // once, at the start of a pass of its own.
  task automatic test_epoch_queue();
    localparam int SEGMENT = 200;
    logic [31:0] status;
    logic [38:0] entry;
    int resp;
    int taken;
    int epochs;
    int start_epoch;
    int burst_epoch;
    int burst_taken;
    int advances;
    int want;
    int seen_epoch;
    int ops [6] = '{OP_CLOSE, OP_EPOCH, OP_READ, OP_READ, OP_READ, OP_EPOCH};
    int resps [6];
    longint unsigned acted_at;
    longint unsigned start;
    longint unsigned moved;
    longint unsigned last_advance;
    setup();
    reg_read(R_STATUS, status);
    start_epoch = int'(status[12:8]);

    // Queue during INIT
    reg_write(R_ARG_LO, {15'd3, 17'd9});
    reg_write(R_ARG_HI, 32'h0);
    command(OP_INIT, 0);
    taken = 0;
    epochs = 0;
    foreach (ops[i]) begin
      axi_write(R_CMD, cmd_word(ops[i], SEGMENT), resp, acted_at);
      resps[i] = resp;
      if (resp != RESP_OK && resp != RESP_SLVERR)
        fail($sformatf("command %0d answered %0d", ops[i], resp));
      if (resp == RESP_OK) begin
        taken++;
        epochs += int'(ops[i] == OP_EPOCH);
      end
    end
    reg_read(R_STATUS, status);
    $display("during INIT %0d of six commands answered OKAY, STATUS %h", taken, status);
    if (!status[0])
      fail("INIT ended before the queue was written");
    if (taken > 4)
      fail($sformatf("%0d of six commands written during INIT were answered OKAY, but the queue holds four",
                     taken));
    for (int i = 4; i < 6; i++)
      if (status[0] && resps[i] != RESP_SLVERR)
        fail($sformatf("command %0d, written to the full queue while INIT ran, answered %0d, expected SLVERR (%0d)",
                       ops[i], resps[i], RESP_SLVERR));
    if (int'(status[12:8]) != start_epoch)
      fail($sformatf("STATUS.EPOCH advanced from %0d to %0d while INIT ran ahead of the queued EPOCH",
                     start_epoch, status[12:8]));
    do
      reg_read(R_STATUS, status);
    while (status[0] || status[1]);
    table_read(SEGMENT, entry);
    if (entry[38:37] != 2'(ST_CLOSED) || int'(entry[36:32]) != start_epoch)
      fail($sformatf("segment %0d, closed by the CLOSE queued before the EPOCH, reads state %0d close epoch %0d, expected CLOSED (2) and %0d",
                     SEGMENT, entry[38:37], entry[36:32], start_epoch));

    // The EPOCHs taken during INIT advance first
    want = (start_epoch + epochs) % 32;
    start = cycle;
    do begin
      repeat (512) @(negedge clk);
      reg_read(R_STATUS, status);
    end while (int'(status[12:8]) != want && cycle < start + 20000);
    if (int'(status[12:8]) != want) begin
      fail($sformatf("STATUS.EPOCH reads %0d after %0d EPOCH commands answered OKAY during INIT from epoch %0d, expected %0d",
                     status[12:8], epochs, start_epoch, want));
      return;
    end
    burst_epoch = want;

    // Twelve EPOCH writes back to back
    // They start once that pass has ended. The first then starts a pass, the ranker holds
    // seven and the queue four, so none may be refused.
    repeat (12000) @(negedge clk);
    reg_read(R_STATUS, status);
    if (int'(status[12:8]) != burst_epoch)
      fail($sformatf("STATUS.EPOCH moved from %0d to %0d with no EPOCH waiting", burst_epoch,
                     status[12:8]));
    burst_taken = 0;
    for (int i = 0; i < 12; i++) begin
      axi_write(R_CMD, cmd_word(OP_EPOCH, 0), resp, acted_at);
      if (resp != RESP_OK)
        fail($sformatf("EPOCH %0d of twelve back to back answered %0d, expected OKAY with the ranker idle",
                       i + 1, resp));
      burst_taken += int'(resp == RESP_OK);
    end
    $display("%0d of twelve back-to-back EPOCH commands answered OKAY", burst_taken);

    // A pass with cleaning off takes about 8,200 cycles, so 20,000 without an advance ends
    // the wait. Advances closer than 4,096 cycles cannot have a pass each.
    want = (burst_epoch + burst_taken) % 32;
    seen_epoch = burst_epoch;
    advances = 0;
    last_advance = 0;
    start = cycle;
    moved = cycle;
    while (cycle < moved + 20000 && cycle < start + 180000) begin
      repeat (512) @(negedge clk);
      reg_read(R_STATUS, status);
      if (int'(status[12:8]) != seen_epoch) begin
        if (int'(status[12:8]) != (seen_epoch + 1) % 32)
          fail($sformatf("STATUS.EPOCH went from %0d to %0d between two reads, expected one advance a pass",
                         seen_epoch, status[12:8]));
        else if (advances > 0 && cycle - last_advance < 4096)
          fail($sformatf("STATUS.EPOCH advanced to %0d %0d cycles after the previous advance, too soon for a pass of its own",
                         status[12:8], cycle - last_advance));
        advances += (int'(status[12:8]) - seen_epoch + 32) % 32;
        seen_epoch = int'(status[12:8]);
        last_advance = cycle;
        moved = cycle;
      end
    end
    $display("STATUS.EPOCH advanced %0d times from %0d to %0d", advances, burst_epoch, status[12:8]);
    if (int'(status[12:8]) != want)
      fail($sformatf("STATUS.EPOCH reads %0d after %0d EPOCH commands answered OKAY from epoch %0d, expected %0d",
                     status[12:8], burst_taken, burst_epoch, want));
  endtask

  // CLK_AXI EDGES AND PORT HANDSHAKES
  // The cases below judge the port against the divided clock itself. Handshakes are logged
  // at each clk_axi edge with the values that the edge samples, and numbered by that edge.
  // The sign-off's mutant runs build the bench on a flat netlist with no inner names, so
  // BENCH_PORTS_ONLY leaves every probe out, and the runs that need one refuse to start.
`ifdef BENCH_PORTS_ONLY
  wire             axi_clock = 1'b0;
`else
  wire             axi_clock = dut.clk_axi;
`endif
  int              axi_rises = 0;
  int              low_axi_edges = 0;
  int              aw_hs = 0;
  int              w_hs = 0;
  int              ar_hs = 0;
  int              b_hs = 0;
  int              r_hs = 0;
  int              aw_hs_edge = 0;
  int              w_hs_edge = 0;
  int              ar_hs_edge = 0;
  int              b_hs_edge = 0;
  int              r_hs_edge = 0;
  longint unsigned aw_hs_cycle = 0;
  int              b_hs_resp = 0;
  int              r_hs_resp = 0;
  logic [31:0]     r_hs_data = '0;
  longint unsigned axi_rise_cycle [$];

  always @(posedge axi_clock) begin
    axi_rises++;
    axi_rise_cycle.push_back(cycle);
    low_axi_edges = rst_n ? 0 : low_axi_edges + 1;
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      aw_hs++;
      aw_hs_edge = axi_rises;
      aw_hs_cycle = cycle;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
      w_hs++;
      w_hs_edge = axi_rises;
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      ar_hs++;
      ar_hs_edge = axi_rises;
    end
    if (s_axil_bready && s_axil_bvalid === 1'b1) begin
      b_hs++;
      b_hs_edge = axi_rises;
      b_hs_resp = int'(s_axil_bresp);
    end
    if (s_axil_rready && s_axil_rvalid === 1'b1) begin
      r_hs++;
      r_hs_edge = axi_rises;
      r_hs_resp = int'(s_axil_rresp);
      r_hs_data = s_axil_rdata;
    end
  end

  // PORT EDGE MONITOR
  // With edge_checks set: the AXI4-Lite outputs and irq change only at clk_axi edges,
  // clk_axi_phase marks exactly the clk cycles that begin a clk_axi period, in reset too,
  // and the readies, valids and irq are low from the first clk_axi edge that samples rst_n
  // low. The rising edges of BVALID, RVALID and irq are numbered by clk_axi edge.
  bit          edge_checks = 0;
  logic [41:0] port_prev = '0;
  int          rises_prev = 0;
  int          b_rise_edge = 0;
  int          r_rise_edge = 0;
  int          irq_rise_edge = 0;
  int          irq_fall_edge = 0;
  int          status_set_edge = 0;
  logic [3:0]  irq_status_prev = '0;
  longint unsigned status_set_cycle [4] = '{default: 0};   // clk edge that last set each bit

  function automatic logic [41:0] port_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
            s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq};
  endfunction

  always @(negedge clk) begin
    if (edge_checks && released_edges >= 4) begin
      if (port_outputs() !== port_prev && axi_rises == rises_prev)
        fail($sformatf("AXI4-Lite output or irq changed at a clk edge that is no clk_axi edge (%h to %h)",
                       port_prev, port_outputs()));
      if (axi_rises - rises_prev > 1)
        fail("two clk_axi edges in one clk cycle");
      if ((axi_rises != rises_prev) != (clk_axi_phase === 1'b1))
        fail($sformatf("clk_axi_phase %b in a clk cycle %s a clk_axi period", clk_axi_phase,
                       axi_rises != rises_prev ? "that begins" : "that does not begin"));
      if (!rst_n && low_axi_edges >= 1 &&
          {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq} !== 6'b0)
        fail($sformatf("AXI ready or valid output or irq not low after the clk_axi edge that sampled rst_n low (%0d clk edges into the reset)",
                       low_edges));
    end
    if (s_axil_bvalid === 1'b1 && port_prev[39] !== 1'b1)
      b_rise_edge = axi_rises;
    if (s_axil_rvalid === 1'b1 && port_prev[35] !== 1'b1)
      r_rise_edge = axi_rises;
    if (irq === 1'b1 && port_prev[0] !== 1'b1)
      irq_rise_edge = axi_rises;
    if (irq === 1'b0 && port_prev[0] === 1'b1)
      irq_fall_edge = axi_rises;
`ifndef BENCH_PORTS_ONLY
    if ((dut.u_regs.irq_status & ~irq_status_prev) != 4'd0)
      status_set_edge = axi_rises;
    for (int b = 0; b < 4; b++)
      if (dut.u_regs.irq_status[b] && !irq_status_prev[b])
        status_set_cycle[b] = cycle;
    irq_status_prev = dut.u_regs.irq_status;
`endif
    port_prev = port_outputs();
    rises_prev = axi_rises;
  end

  // EPOCH TRACE
  // With +trace_epoch, every change of the command queue's head, the EPOCH strobe, INIT_BUSY
  // and the ranker's epoch state is printed with its clk cycle.
  bit trace_epoch = 0;
  logic [15:0] epoch_trace_prev = '0;

`ifndef BENCH_PORTS_ONLY
  always @(negedge clk) begin
    logic [15:0] now;
    now = {dut.u_regs.cmd_full, dut.u_regs.cmd_q_op[0], dut.epoch_advance, dut.epoch_ready,
           dut.init_busy, dut.u_rank.epochs_pending, dut.cur_epoch[2:0]};
    if (trace_epoch && now !== epoch_trace_prev)
      $display("trace cycle %0d: queue %b head op %0d epoch_advance %b epoch_ready %b init_busy %b pending %0d epoch %0d ranker state %0d",
               cycle, dut.u_regs.cmd_full, dut.u_regs.cmd_q_op[0], dut.epoch_advance, dut.epoch_ready,
               dut.init_busy, dut.u_rank.epochs_pending, dut.cur_epoch, dut.u_rank.state);
    epoch_trace_prev = now;
  end
`endif

  // Handshakes at clk_axi edges that sampled rst_n low, with the clk edge of the reset
  int taken_in_reset [int];

  always @(posedge axi_clock) begin
    if (!rst_n && ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_arvalid && s_axil_arready === 1'b1)))
      taken_in_reset[low_edges]++;
  end

  // CYCLE-LEVEL MASTER
  // Requests are raised at a falling edge, and each valid falls at the falling edge after
  // its handshake. With drop_in_reset, the valids also fall once two clk edges have sampled
  // rst_n low, as a master in reset does.
  bit cycle_master = 0;
  bit drop_in_reset = 0;
  int aw_base = 0;
  int w_base = 0;
  int ar_base = 0;

  bit raised_aw = 0;
  bit raised_w = 0;
  bit raised_ar = 0;

  always @(negedge clk) begin
    bit in_reset;
    in_reset = drop_in_reset && !rst_n && low_edges >= 2;
    if (cycle_master) begin
      if (raised_aw && (aw_hs != aw_base || in_reset)) begin
        raised_aw = 0;
        s_axil_awvalid = 1'b0;
      end
      if (raised_w && (w_hs != w_base || in_reset)) begin
        raised_w = 0;
        s_axil_wvalid = 1'b0;
      end
      if (raised_ar && (ar_hs != ar_base || in_reset)) begin
        raised_ar = 0;
        s_axil_arvalid = 1'b0;
      end
    end
  end

  // The valids of the tasks above are left alone while these raise none.
  task automatic raise_aw(input logic [11:0] addr);
    aw_base = aw_hs;
    raised_aw = 1;
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
  endtask

  task automatic raise_w(input logic [31:0] data, input logic [3:0] strb = 4'hF);
    w_base = w_hs;
    raised_w = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_wvalid = 1'b1;
  endtask

  task automatic raise_ar(input logic [11:0] addr);
    ar_base = ar_hs;
    raised_ar = 1;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
  endtask

  task automatic wait_b(input int count, input string what);
    for (int n = 0; n < 400 && b_hs < count; n++)
      @(negedge clk);
    if (b_hs < count)
      fail($sformatf("%s: no write response", what));
  endtask

  task automatic wait_r(input int count, input string what);
    for (int n = 0; n < 400 && r_hs < count; n++)
      @(negedge clk);
    if (r_hs < count)
      fail($sformatf("%s: no read response", what));
  endtask

  // RESETS AGAINST THE PORT
  // A FREE_PUSH write and a STATUS read are raised at the start of a clk_axi period, or one
  // cycle into it, and a reset of `length` cycles begins `delay` cycles later; with `gap`
  // set, a second reset of `second` cycles follows `gap` cycles after the first ends. After
  // the last release a new FREE_PUSH and STATUS read are raised at once. A transfer taken
  // before the reset may be answered before it or not at all, the new one must be taken by
  // the ninth clk edge after rst_n rises, and only the new push may be in the FIFO.
  task automatic reset_trial(input int length, input int delay, input int shift, input int gap,
                             input int second);
    int b_at_release;
    int r_at_release;
    logic [31:0] status;
    string what;
    what = $sformatf("reset of %0d cycles %0d cycles after a transfer, shift %0d, gap %0d, second %0d",
                     length, delay, shift, gap, second);
    drop_in_reset = 1;
    wait_phase(1'b1);
    repeat (shift) @(negedge clk);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    if (delay >= 0) begin
      raise_aw(R_FREE_PUSH);
      raise_w(32'd500);
      raise_ar(R_STATUS);
      repeat (delay) @(negedge clk);
      @(posedge clk);
      reset_cycles = length;
    end else begin
      // The reset first, and the transfer -delay falling edges into it
      @(posedge clk);
      reset_cycles = length;
      repeat (-delay) @(negedge clk);
      #0.01;
      raise_aw(R_FREE_PUSH);
      raise_w(32'd500);
      raise_ar(R_STATUS);
    end
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    if (gap > 0) begin
      repeat (gap - 1) @(negedge clk);
      @(posedge clk);
      reset_cycles = second;
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
    end

    // The first transfer after the release
    b_at_release = b_hs;
    r_at_release = r_hs;
    raise_aw(R_FREE_PUSH);
    raise_w(32'd600);
    raise_ar(R_STATUS);
    for (int n = 0; n < 40 && aw_hs == aw_base; n++)
      @(negedge clk);
    if (aw_hs == aw_base)
      fail($sformatf("%s: first write after the release not taken", what));
    else
      first_taken[int'(aw_hs_cycle - reset_rise)]++;
    if (aw_hs != aw_base && aw_hs_cycle > reset_rise + 9)
      fail($sformatf("%s: first write after the release taken at clk edge %0d after rst_n rose, expected by the ninth",
                     what, aw_hs_cycle - reset_rise));
    wait_b(b_at_release + 1, what);
    wait_r(r_at_release + 1, what);
    repeat (8) @(negedge clk);
    if (b_hs != b_at_release + 1 || b_hs_resp != RESP_OK)
      fail($sformatf("%s: %0d write responses after the release, the last %0d, expected one OKAY",
                     what, b_hs - b_at_release, b_hs_resp));
    if (r_hs != r_at_release + 1 || r_hs_resp != RESP_OK || r_hs_data[20:16] != 5'd0)
      fail($sformatf("%s: %0d read responses after the release, the last %0d with FREE_LEVEL %0d, expected one OKAY with 0",
                     what, r_hs - r_at_release, r_hs_resp, r_hs_data[20:16]));
    drop_in_reset = 0;
    reg_read(R_STATUS, status);
    if (status[20:16] != 5'd1)
      fail($sformatf("%s: FREE_LEVEL %0d after the first push that followed the reset, expected 1",
                     what, status[20:16]));
  endtask

  int first_taken [int];   // trials by the clk edge after rst_n rose that took the first write

  task automatic test_reset_port();
    wait_reset_done();
    edge_checks = 1;
    cycle_master = 1;
    for (int shift = 0; shift < 2; shift++)
      for (int length = 8; length <= 20; length++)
        for (int delay = -2; delay <= 7; delay++)
          reset_trial(length, delay, shift, 0, 0);
    for (int shift = 0; shift < 2; shift++)
      for (int gap = 1; gap <= 12; gap++)
        for (int delay = 0; delay <= 3; delay++)
          reset_trial(8, delay, shift, gap, 8 + gap % 2);
    foreach (first_taken[edge_number])
      $display("reset_port: first write after the release taken at clk edge %0d in %0d trials", edge_number, first_taken[edge_number]);
    foreach (taken_in_reset[edge_number])
      $display("reset_port: %0d transfers taken at clk edge %0d of a reset", taken_in_reset[edge_number], edge_number);
    $display("reset_port: %0d clk_axi edges checked", axi_rises);
  endtask

  // POWER-UP OUTPUTS
  // The AXI4-Lite readies and valids and irq must be low from the third clk edge that
  // samples rst_n low in a reset from power-up. From any power-up state the divider runs
  // while the port register is open, so a clk_axi rise has closed the port by the third
  // edge, and the divider is high by the fourth, so clk_axi may not rise from the fifth edge
  // to the release. From X it is high from the first edge, so the readies, valids and irq
  // are known from there and clk_axi_phase from the second. The run passes in four states
  // and from drawn register values.
  task automatic test_power_up();
    int bad;
    int unknown;
    int stopped_rises;
    logic [5:0] port;
    bad = 0;
    unknown = 0;
    stopped_rises = 0;
    for (int n = 0; n < 12; n++) begin
      @(negedge clk);
      port = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};
      $display("power_up cycle %0d: rst_n %b, %0d edges low, readies, valids and irq %b, clk_axi_phase %b",
               cycle, rst_n, low_edges, port, clk_axi_phase);
      if ($isunknown(port) && low_edges >= 1 || $isunknown(clk_axi_phase) && low_edges >= 2) begin
        if (unknown == 0)
          fail($sformatf("AXI4-Lite ready or valid output or irq %b, clk_axi_phase %b, %0d clk edges into the power-up reset",
                         port, clk_axi_phase, low_edges));
        unknown++;
      end
      if (low_edges >= 3 && port !== 6'b0) begin
        if (bad == 0)
          fail($sformatf("AXI4-Lite ready or valid output or irq %b, not low, %0d clk edges into the power-up reset",
                         port, low_edges));
        bad++;
      end
`ifndef BENCH_PORTS_ONLY
      if (low_edges == 3 && dut.u_regs.axi_open !== 1'b0)
        fail($sformatf("AXI4-Lite port register %b, not closed, 3 clk edges into the power-up reset", dut.u_regs.axi_open));
`endif
      if (low_edges == 4)
        stopped_rises = axi_rises;
    end
    $display("power_up: outputs not low in %0d of the checked cycles of the reset", bad);
    while (!rst_n || released_edges < 1) begin
      @(negedge clk);
      $display("power_up cycle %0d: rst_n %b, %0d edges low, clk_axi %b, clk_axi_phase %b",
               cycle, rst_n, low_edges, axi_clock, clk_axi_phase);
    end
    if (axi_clock !== 1'b1 || axi_rises != stopped_rises)
      fail($sformatf("clk_axi %b with %0d rises from the fifth edge of the power-up reset to the edge at which rst falls, not stopped high",
                     axi_clock, axi_rises - stopped_rises));
    while (!rst_n || released_edges < 4) begin
      @(negedge clk);
      $display("power_up cycle %0d: rst_n %b, %0d edges high, readies, valids and irq %b, clk_axi_phase %b",
               cycle, rst_n, released_edges,
               {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq},
               clk_axi_phase);
    end
    wait_reset_done();
  endtask

  // RESPONSE EDGES
  // BVALID rises two clk_axi edges after the later of the AW and W handshakes, one for a
  // write refused for its offset; RVALID two edges after the AR handshake.
  task automatic timed_write(input logic [11:0] addr, input logic [31:0] data, input int w_late,
                             input int want_edges, input int want_resp, input string what);
    int count;
    int last;
    wait_phase(1'b1);
    s_axil_bready = 1'b1;
    count = b_hs;
    raise_aw(addr);
    repeat (2 * w_late) @(negedge clk);
    raise_w(data);
    wait_b(count + 1, what);
    last = aw_hs_edge > w_hs_edge ? aw_hs_edge : w_hs_edge;
    if (b_rise_edge - last != want_edges || b_hs_resp != want_resp)
      fail($sformatf("%s: BVALID rose %0d clk_axi edges after the last of AW and W was taken, response %0d; expected %0d and %0d",
                     what, b_rise_edge - last, b_hs_resp, want_edges, want_resp));
  endtask

  task automatic timed_read(input logic [11:0] addr, input int want_resp, input logic [31:0] want,
                            input string what);
    int count;
    wait_phase(1'b1);
    s_axil_rready = 1'b1;
    count = r_hs;
    raise_ar(addr);
    wait_r(count + 1, what);
    if (r_rise_edge - ar_hs_edge != 2 || r_hs_resp != want_resp || r_hs_data !== want)
      fail($sformatf("%s: RVALID rose %0d clk_axi edges after AR was taken with %0d and %h; expected 2, %0d and %h",
                     what, r_rise_edge - ar_hs_edge, r_hs_resp, r_hs_data, want_resp, want));
  endtask

  // A write and a read of one register, the read's request raised `offset` clk_axi periods
  // after the write's (negative: before). The read returns the new value only if it acts at
  // a later edge than the write.
  task automatic ordered_pair(input logic [11:0] waddr, input logic [31:0] wdata,
                              input logic [11:0] raddr, input logic [31:0] mask,
                              input logic [31:0] old_value, input logic [31:0] new_value,
                              input int offset, input string what);
    int bcount;
    int rcount;
    int w_act;
    int r_act;
    logic [31:0] want;
    wait_phase(1'b1);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    bcount = b_hs;
    rcount = r_hs;
    if (offset < 0) begin
      raise_ar(raddr);
      repeat (-2 * offset) @(negedge clk);
      raise_aw(waddr);
      raise_w(wdata);
    end else begin
      raise_aw(waddr);
      raise_w(wdata);
      repeat (2 * offset) @(negedge clk);
      raise_ar(raddr);
    end
    wait_b(bcount + 1, what);
    wait_r(rcount + 1, what);
    w_act = (aw_hs_edge > w_hs_edge ? aw_hs_edge : w_hs_edge) + 1;
    r_act = ar_hs_edge + 1;
    want = r_act > w_act ? new_value : old_value;
    if ((r_hs_data & mask) !== want)
      fail($sformatf("%s, read %0d periods after the write (acting at edge %0d of the write's): read %h, expected %h",
                     what, offset, r_act - w_act, r_hs_data & mask, want));
  endtask

  task automatic test_axi_edges();
    logic [31:0] data;
    logic [31:0] status;
    int count;
    int act;
    wait_reset_done();
    edge_checks = 1;
    cycle_master = 1;

    // Response edges
    timed_write(R_CTRL, 32'h80, 0, 2, RESP_OK, "CTRL write");
    timed_write(R_DATA_BASE, 32'h0, 3, 2, RESP_OK, "DATA_BASE write, W three periods after AW");
    timed_write(R_FREE_PUSH, 32'd7, 0, 2, RESP_OK, "FREE_PUSH write");
    timed_write(R_FREE_PUSH, 32'd8, 2, 2, RESP_OK, "FREE_PUSH write, W two periods after AW");
    timed_write(R_IRQ_STATUS, 32'h0, 0, 2, RESP_OK, "IRQ_STATUS write");
    timed_write(R_CMD, cmd_word(0, 0), 0, 2, RESP_SLVERR, "CMD write of OP 0");
    timed_write(12'h100, 32'h0, 0, 1, RESP_SLVERR, "write to an unlisted offset");
    timed_write(R_ID, 32'h0, 0, 1, RESP_SLVERR, "write to ID");
    timed_write(12'h006, 32'h0, 0, 1, RESP_SLVERR, "write to an unaligned offset");
    timed_read(R_ID, RESP_OK, 32'h5C5C_0001, "read of ID");
    timed_read(12'h100, RESP_SLVERR, 32'h0, "read of an unlisted offset");
    timed_read(R_CMD, RESP_SLVERR, 32'h0, "read of CMD");
    timed_read(R_CTRL, RESP_OK, 32'h80, "read of CTRL");

    // Read and write of one register
    for (int offset = -2; offset <= 2; offset++) begin
      reg_write(R_CTRL, 32'h80);
      ordered_pair(R_CTRL, 32'h90, R_CTRL, 32'hFF, 32'h80, 32'h90, offset, "CTRL");
      reg_write(R_COLD_AGE, 32'd3);
      ordered_pair(R_COLD_AGE, 32'd9, R_COLD_AGE, 32'h1F, 32'd3, 32'd9, offset, "COLD_AGE");
    end
    for (int offset = -2; offset <= 2; offset++) begin
      reg_read(R_STATUS, status);
      ordered_pair(R_FREE_PUSH, 32'd20 + offset, R_STATUS, 32'h001F_0000, {11'h0, 5'(status[20:16]), 16'h0},
                   {11'h0, 5'(status[20:16] + 1), 16'h0}, offset, "FREE_PUSH against STATUS.FREE_LEVEL");
    end
    for (int offset = -2; offset <= 2; offset++) begin
      command(OP_READ, 5);
      repeat (40) @(negedge clk);
      ordered_pair(R_IRQ_STATUS, 32'h8, R_IRQ_STATUS, 32'h8, 32'h8, 32'h0, offset, "W1C of CMD_DONE against IRQ_STATUS");
    end

    // irq one edge after IRQ_STATUS or IRQ_ENABLE
    reg_write(R_IRQ_STATUS, 32'hF);
    command(OP_READ, 5);
    repeat (40) @(negedge clk);
    count = b_hs;
    timed_write(R_IRQ_ENABLE, 32'h8, 0, 2, RESP_OK, "IRQ_ENABLE write");
    act = (aw_hs_edge > w_hs_edge ? aw_hs_edge : w_hs_edge) + 1;
    if (irq !== 1'b1 || irq_rise_edge != act + 1)
      fail($sformatf("irq %b, rose at edge %0d of the IRQ_ENABLE write's acting edge, expected 1 at +1",
                     irq, irq_rise_edge - act));
    timed_write(R_IRQ_STATUS, 32'h8, 0, 2, RESP_OK, "W1C of CMD_DONE");
    act = (aw_hs_edge > w_hs_edge ? aw_hs_edge : w_hs_edge) + 1;
    if (irq !== 1'b0 || irq_fall_edge != act + 1)
      fail($sformatf("irq %b, fell at edge %0d of the W1C's acting edge, expected 0 at +1",
                     irq, irq_fall_edge - act));
    command(OP_READ, 6);
    repeat (40) @(negedge clk);
    if (irq !== 1'b1 || irq_rise_edge != status_set_edge + 1)
      fail($sformatf("irq %b, rose at edge %0d of the edge that set CMD_DONE, expected 1 at +1",
                     irq, irq_rise_edge - status_set_edge));
    reg_write(R_IRQ_ENABLE, 32'h0);
    reg_write(R_IRQ_STATUS, 32'hF);

    // BREADY and RREADY held low
    reg_read(R_STATUS, status);
    wait_phase(1'b1);
    s_axil_bready = 1'b0;
    count = b_hs;
    raise_aw(R_FREE_PUSH);
    raise_w(32'd40);
    repeat (6) @(negedge clk);
    for (int n = 0; n < 100; n++) begin
      @(negedge clk);
      if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== 2'(RESP_OK) || s_axil_awready !== 1'b0 ||
          s_axil_wready !== 1'b0) begin
        fail($sformatf("BREADY low: BVALID %b BRESP %0d AWREADY %b WREADY %b after %0d cycles",
                       s_axil_bvalid, s_axil_bresp, s_axil_awready, s_axil_wready, n));
        break;
      end
    end
    wait_phase(1'b1);
    s_axil_bready = 1'b1;
    wait_b(count + 1, "write held by BREADY");
    expect_reg(R_STATUS, {status[31:21], 5'(status[20:16] + 1), status[15:0]}, "STATUS after one push held by BREADY");

    reg_read(R_STATUS, status);
    wait_phase(1'b1);
    s_axil_rready = 1'b0;
    count = r_hs;
    raise_ar(R_STATUS);
    repeat (6) @(negedge clk);
    data = s_axil_rdata;
    fork
      begin
        reg_write(R_FREE_PUSH, 32'd41);
        reg_write(R_FREE_PUSH, 32'd42);
      end
      for (int n = 0; n < 100; n++) begin
        @(negedge clk);
        if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== status || s_axil_arready !== 1'b0) begin
          fail($sformatf("RREADY low: RVALID %b RDATA %h (expected %h) ARREADY %b after %0d cycles",
                         s_axil_rvalid, s_axil_rdata, status, s_axil_arready, n));
          break;
        end
      end
    join
    wait_phase(1'b1);
    s_axil_rready = 1'b1;
    wait_r(count + 1, "read held by RREADY");
    if (r_hs_data !== status)
      fail($sformatf("read held by RREADY returned %h, expected %h", r_hs_data, status));
    expect_reg(R_STATUS, {status[31:21], 5'(status[20:16] + 2), status[15:0]}, "STATUS after two pushes");
    $display("axi_edges: %0d clk_axi edges checked", axi_rises);
  endtask

  // W1C AGAINST A DROP EVENT
  // Notice A and notice B one cycle apart: B is dropped and its flag event falls in its
  // cycle 2, reaching IRQ_STATUS at the clk_axi edge that ends that cycle or at the next
  // edge. A W1C of bit 2 acts at a fixed edge, and B is moved around it. With the flag clear
  // before, it reads set afterwards exactly when B's edge is the W1C's edge or later.
  task automatic test_w1c_event();
    longint unsigned base;
    longint unsigned port_b;
    longint unsigned event_edge;
    longint unsigned act_edge;
    logic [31:0] data;
    bit want;
    int count;
    wait_reset_done();
    edge_checks = 1;
    cycle_master = 1;
    for (int k = -8; k <= 5; k++) begin
      reg_write(R_IRQ_STATUS, 32'hF);
      s_axil_bready = 1'b1;
      count = b_hs;
      wait_phase(1'b1);
      base = cycle;            // a clk_axi edge
      act_edge = base + 12;    // AW and W raised four periods on, taken at base + 10
      port_b = act_edge + longint'(k) - 3;
      event_edge = (port_b + 3 - base) % 2 == 0 ? port_b + 3 : port_b + 4;
      fork
        begin
          repeat (8) @(negedge clk);
          raise_aw(R_IRQ_STATUS);
          raise_w(32'h4);
        end
        begin
          while (cycle < port_b - 2)
            @(negedge clk);
          ntc_location = make_loc(900, 0, 1);
          ntc_slot = 14'd0;
          ntc_valid = 1'b1;
          @(negedge clk);
          ntc_location = make_loc(904, 0, 1);
          @(negedge clk);
          ntc_valid = 1'b0;
        end
      join
      wait_b(count + 1, "W1C of NOTICE_ERROR");
      if (aw_hs_cycle != act_edge - 2)
        fail($sformatf("W1C taken at cycle %0d, planned %0d", aw_hs_cycle, act_edge - 2));
      repeat (8) @(negedge clk);
      reg_read(R_IRQ_STATUS, data);
      want = event_edge >= act_edge;
      $display("drop event %0d cycles from the W1C's acting edge: NOTICE_ERROR %b", longint'(event_edge) - longint'(act_edge), data[2]);
      if (data[2] !== want)
        fail($sformatf("drop event at edge %0d of the W1C's: NOTICE_ERROR reads %b, expected %b",
                       longint'(event_edge) - longint'(act_edge), data[2], want));
    end
  endtask

  // EPOCH BEHIND A RUNNING INIT
  // An EPOCH queued while INIT runs waits behind it like every command, so STATUS.EPOCH does
  // not move while STATUS.INIT_BUSY is set.
  task automatic test_epoch_behind_init();
    logic [31:0] status;
    int start_epoch;
    int moved_busy;
    longint unsigned start;
    setup();
    reg_read(R_STATUS, status);
    start_epoch = int'(status[12:8]);
    start = cycle;
    command(OP_INIT, 0);
    command(OP_EPOCH, 0);
    moved_busy = 0;
    do begin
      reg_read(R_STATUS, status);
      if (status[0] && int'(status[12:8]) != start_epoch && moved_busy == 0) begin
        moved_busy = 1;
        fail($sformatf("STATUS.EPOCH reads %0d with INIT_BUSY set, %0d cycles after the INIT write began; an EPOCH queued behind INIT advanced from %0d before INIT ended",
                       status[12:8], cycle - start, start_epoch));
      end
    end while (status[0] && cycle < start + 10000);
    $display("INIT ended %0d cycles after its write began, STATUS.EPOCH %0d", cycle - start, status[12:8]);
    start = cycle;
    while (int'(status[12:8]) == start_epoch && cycle < start + 20000) begin
      repeat (256) @(negedge clk);
      reg_read(R_STATUS, status);
    end
    if (int'(status[12:8]) != (start_epoch + 1) % 32)
      fail($sformatf("STATUS.EPOCH reads %0d after one EPOCH from %0d", status[12:8], start_epoch));
  endtask

  // EPOCH THEN CLOSE
  // The close epoch that a CLOSE queued right behind an EPOCH takes, with the ranker idle.
  // Either epoch is allowed, so the run prints the one taken.
  task automatic test_epoch_then_close();
    localparam int SEGMENT = 210;
    logic [31:0] status;
    logic [38:0] entry;
    int start_epoch;
    setup();
    command(OP_OPEN, SEGMENT);
    repeat (12000) @(negedge clk);
    reg_read(R_STATUS, status);
    start_epoch = int'(status[12:8]);
    reg_write(R_ARG_LO, {15'd1, 17'd1});
    reg_write(R_ARG_HI, 32'h0);
    command(OP_EPOCH, 0);
    command(OP_CLOSE, SEGMENT);
    repeat (20000) @(negedge clk);
    reg_read(R_STATUS, status);
    table_read(SEGMENT, entry);
    $display("EPOCH then CLOSE with the ranker idle: epoch %0d before, %0d after; the CLOSE took close epoch %0d",
             start_epoch, status[12:8], entry[36:32]);
    if (int'(status[12:8]) != (start_epoch + 1) % 32)
      fail($sformatf("STATUS.EPOCH %0d after one EPOCH from %0d", status[12:8], start_epoch));
    if (entry[38:37] != 2'(ST_CLOSED))
      fail($sformatf("segment %0d state %0d after CLOSE", SEGMENT, entry[38:37]));
  endtask

  // EPOCH THEN CLOSE WITH A PASS RUNNING
  // The first EPOCH starts a pass at once. A second EPOCH and a CLOSE queued behind it then
  // run while that pass lasts: the CLOSE takes the epoch of the first advance only.
  task automatic test_epoch_then_close_busy();
    localparam int SEGMENT = 211;
    logic [31:0] status;
    logic [38:0] entry;
    int start_epoch;
    setup();
    command(OP_OPEN, SEGMENT);
    repeat (12000) @(negedge clk);
    reg_read(R_STATUS, status);
    start_epoch = int'(status[12:8]);
    reg_write(R_ARG_LO, {15'd1, 17'd1});
    reg_write(R_ARG_HI, 32'h0);
    command(OP_EPOCH, 0);
    command(OP_EPOCH, 0);
    command(OP_CLOSE, SEGMENT);
    table_read(SEGMENT, entry);
    reg_read(R_STATUS, status);
    $display("EPOCH, EPOCH, CLOSE with the first pass running: epoch %0d before, %0d at the READ; the CLOSE took close epoch %0d",
             start_epoch, status[12:8], entry[36:32]);
    repeat (20000) @(negedge clk);
    reg_read(R_STATUS, status);
    $display("STATUS.EPOCH %0d once both passes have run", status[12:8]);
    if (int'(status[12:8]) != (start_epoch + 2) % 32)
      fail($sformatf("STATUS.EPOCH %0d after two EPOCHs from %0d", status[12:8], start_epoch));
  endtask

  // EPOCH AND CLOSE QUEUED TOGETHER
  // INIT, a READ, an EPOCH and a CLOSE are queued in that order with the ranker idle. The
  // READ and everything behind it wait for INIT, then run one a cycle, so the CLOSE writes
  // its entry before the EPOCH's pass has started.
  task automatic test_epoch_close_queued();
    localparam int SEGMENT = 213;
    logic [31:0] status;
    logic [38:0] entry;
    int start_epoch;
    setup();
    repeat (12000) @(negedge clk);
    reg_read(R_STATUS, status);
    start_epoch = int'(status[12:8]);
    reg_write(R_ARG_LO, {15'd1, 17'd1});
    reg_write(R_ARG_HI, 32'h0);
    command(OP_INIT, 0);
    command(OP_READ, 4);
    command(OP_EPOCH, 0);
    command(OP_CLOSE, SEGMENT);
    do
      reg_read(R_STATUS, status);
    while (status[0] || status[1]);
    repeat (100) @(negedge clk);
    table_read(SEGMENT, entry);
    reg_read(R_STATUS, status);
    $display("INIT, READ, EPOCH, CLOSE queued together: epoch %0d before, %0d after; the CLOSE took close epoch %0d",
             start_epoch, status[12:8], entry[36:32]);
    if (int'(status[12:8]) != (start_epoch + 1) % 32)
      fail($sformatf("STATUS.EPOCH %0d after one EPOCH from %0d", status[12:8], start_epoch));
  endtask

  // EIGHTH EPOCH AT THE HEAD
  // Nine EPOCHs with the ranker idle: the first starts a pass, seven wait in the ranker and
  // the ninth at the head of the queue. A READ behind it completes only once the next pass
  // has started.
  task automatic test_epoch_eighth();
    logic [31:0] status;
    logic [31:0] high;
    int start_epoch;
    int resp;
    longint unsigned acted_at;
    longint unsigned start;
    setup();
    repeat (12000) @(negedge clk);
    reg_read(R_STATUS, status);
    start_epoch = int'(status[12:8]);
    for (int i = 0; i < 9; i++)
      command(OP_EPOCH, 0);
    command(OP_READ, 3);
    start = cycle;
    do begin
      reg_read(R_TABLE_HI, high);
      reg_read(R_STATUS, status);
      if (high[31] && int'(status[12:8]) == (start_epoch + 1) % 32)
        fail($sformatf("READ behind the EPOCH waiting at the head completed %0d cycles after it was queued, before the next pass started (STATUS.EPOCH %0d)",
                       cycle - start, status[12:8]));
    end while (!high[31] && cycle < start + 30000);
    $display("READ behind the waiting EPOCH completed %0d cycles after it was queued, STATUS.EPOCH %0d",
             cycle - start, status[12:8]);
    if (!high[31])
      fail("READ behind the waiting EPOCH never completed");
  endtask

  // THIRTEEN EPOCHS
  // With the ranker idle the first EPOCH starts a pass, seven wait in the ranker and four in
  // the queue, so the thirteenth finds the queue full and is refused with SLVERR.
  task automatic test_epoch_thirteen();
    logic [31:0] status;
    int resp;
    int resps [13];
    longint unsigned acted_at;
    setup();
    repeat (12000) @(negedge clk);
    for (int i = 0; i < 13; i++) begin
      axi_write(R_CMD, cmd_word(OP_EPOCH, 0), resp, acted_at);
      resps[i] = resp;
    end
    reg_read(R_STATUS, status);
    $display("thirteen EPOCHs: responses %p, STATUS %h", resps, status);
    for (int i = 0; i < 12; i++)
      if (resps[i] != RESP_OK)
        fail($sformatf("EPOCH %0d of thirteen answered %0d, expected OKAY", i + 1, resps[i]));
    if (resps[12] != RESP_SLVERR || !status[1])
      fail($sformatf("thirteenth EPOCH answered %0d with CMD_FULL %b, expected SLVERR with CMD_FULL 1",
                     resps[12], status[1]));
  endtask

  // REQUEST PENDING AT A RESET
  // A DRAM read (or a CAS request) is held at the pins by its ready, and a
  // reset of eight cycles starts five cycles later. The run reports the clk edge of the
  // reset after which its valid is low and whether it was taken.
  task automatic test_reset_pending(input bit is_cas);
    localparam int VICTIM = 20;
    string port;
    logic [31:0] addr;
    int fell;
    port = is_cas ? "cas" : "dram";
    dram_latency = 44;
    xlat_latency = 36;
    xlat_hold = is_cas;
    setup();
    for (int seg = 100; seg < 104; seg++)
      reg_write(R_FREE_PUSH, seg);
    reg_write(R_CTRL, 32'h81);
    fill_segment(VICTIM, 64, 1, 1, 0, 0);
    command(OP_OPEN, VICTIM);
    close_segment(VICTIM, 64, 64);
    for (int n = 0; n < 60000; n++) begin
      @(negedge clk);
      if ((is_cas ? cas_req_valid : dram_rd_req_valid) === 1'b1)
        break;
    end
    if ((is_cas ? cas_req_valid : dram_rd_req_valid) !== 1'b1) begin
      fail($sformatf("no %s request within 60,000 cycles", port));
      return;
    end
    dram_hold = !is_cas;
    addr = is_cas ? cas_req_expected : dram_rd_req_addr;
    repeat (5) begin
      @(negedge clk);
      if ((is_cas ? cas_req_valid : dram_rd_req_valid) !== 1'b1 ||
          (is_cas ? cas_req_expected : dram_rd_req_addr) !== addr)
        fail($sformatf("%s request withdrawn or changed while held before the reset", port));
    end
    @(posedge clk);
    reset_cycles = 8;
    fell = 0;
    wait (rst_n === 1'b0);
    while (!rst_n) begin
      @(negedge clk);
      if (fell == 0 && (is_cas ? cas_req_valid : dram_rd_req_valid) !== 1'b1)
        fell = low_edges;
    end
    $display("reset_pending: the held %s request's valid is low from clk edge %0d of the reset on, without a transfer",
             port, fell);
    if (fell != 2)
      fail($sformatf("held %s request withdrawn after clk edge %0d of the reset, expected the second", port, fell));
    dram_hold = 0;
    xlat_hold = 0;
  endtask

  // RESET WITH EPOCHS PENDING
  // Eleven EPOCHs fill the ranker's count and the queue; a reset then clears them all, so
  // the epoch restarts at 0 and stays there, and the queue takes commands at once.
  task automatic test_epoch_reset();
    logic [31:0] status;
    int taken;
    int resp;
    longint unsigned acted_at;
    setup();
    reg_write(R_CTRL, 32'h80);
    taken = 0;
    for (int i = 0; i < 11; i++) begin
      axi_write(R_CMD, cmd_word(OP_EPOCH, 0), resp, acted_at);
      taken += int'(resp == RESP_OK);
    end
    reg_read(R_STATUS, status);
    $display("epoch_reset: %0d EPOCHs taken, STATUS %h before the reset", taken, status);
    @(posedge clk);
    reset_cycles = 8;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (16) @(negedge clk);
    reg_read(R_STATUS, status);
    if (status[12:8] != 5'd0 || status[1])
      fail($sformatf("STATUS %h after the reset: EPOCH %0d, CMD_FULL %b, expected 0 and 0",
                     status, status[12:8], status[1]));
    repeat (30000) @(negedge clk);
    reg_read(R_STATUS, status);
    if (status[12:8] != 5'd0)
      fail($sformatf("STATUS.EPOCH %0d 30,000 cycles after a reset with EPOCHs pending, expected 0",
                     status[12:8]));
    for (int i = 0; i < 4; i++) begin
      axi_write(R_CMD, cmd_word(OP_READ, i), resp, acted_at);
      if (resp != RESP_OK)
        fail($sformatf("READ %0d after the reset answered %0d", i, resp));
    end
  endtask

  // W1C AGAINST THE RELEASED AND FREE_LOW EVENTS
  // One cleaning after a reset: two free segments with FREE_LOW at its reset value of 2, so
  // the hot packer's take of its destination lowers FREE_LEVEL to 1 and sets FREE_LOW, and
  // the victim's release sets RELEASED. Every trial starts from a reset with the same table,
  // map and pointers, so each event falls at the same clk edge after the release; the first
  // trial, with no W1C, finds that edge. A W1C of the bit then acts at each clk_axi edge from
  // four before to three after it. With the bit clear before, it reads set afterwards exactly
  // when the event's edge is the W1C's edge or later.
  localparam int W1C_VICTIM = 40;
  localparam int W1C_LINES = 16;

  function automatic bit cas_outstanding();
    foreach (cas_busy[t])
      if (cas_busy[t])
        return 1;
    return 0;
  endfunction

  task automatic cleaning_trial(input int bit_index, input longint signed act_rel,
                                input longint signed wait_rel, output longint signed set_rel [2],
                                output bit final_bit, output longint signed map_rel,
                                output longint signed cas_rel);
    logic [31:0] data;
    longint unsigned act_edge;
    int count;
    while (rd_outstanding > 0 || cas_outstanding())
      @(negedge clk);
    fill_segment(W1C_VICTIM, W1C_LINES, 1, 1, 0, 0);
    rd_log_addr.delete();
    rd_log_at.delete();
    rd_logging = 1;
    wait_phase(1'b1);
    @(posedge clk);
    reset_cycles = 8;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    setup();
    for (int seg = 100; seg < 102; seg++)
      reg_write(R_FREE_PUSH, seg);
    reg_write(R_IRQ_STATUS, 32'hF);
    status_set_cycle[0] = 0;
    status_set_cycle[1] = 0;
    reg_write(R_CTRL, 32'h81);
    command(OP_OPEN, W1C_VICTIM);
    close_segment(W1C_VICTIM, W1C_LINES, W1C_LINES);
    if (act_rel > 0) begin
      act_edge = reset_rise + longint'(act_rel);
      while (cycle < act_edge - 4)
        @(negedge clk);
      if (cycle != act_edge - 4 || clk_axi_phase !== 1'b1)
        fail($sformatf("W1C for edge %0d could not be raised in time (cycle %0d)", act_edge, cycle));
      count = b_hs;
      s_axil_bready = 1'b1;
      raise_aw(R_IRQ_STATUS);
      raise_w(32'(1) << bit_index);
      wait_b(count + 1, "W1C of IRQ_STATUS");
      if (aw_hs_cycle != act_edge - 2)
        fail($sformatf("W1C taken at cycle %0d, planned %0d", aw_hs_cycle, act_edge - 2));
    end
    if (wait_rel > 0)
      while (cycle < reset_rise + longint'(wait_rel))
        @(negedge clk);
    else
      while (status_set_cycle[0] == 0 && cycle < reset_rise + 200000)
        @(negedge clk);
    reg_read(R_IRQ_STATUS, data);
    final_bit = data[bit_index];
    for (int b = 0; b < 2; b++)
      set_rel[b] = status_set_cycle[b] == 0 ? -1 : longint'(status_set_cycle[b] - reset_rise);
    map_rel = rd_log_at.size() == 0 ? -1 : longint'(rd_log_at[0] - reset_rise);
    cas_rel = longint'(last_cas_response) - longint'(reset_rise);
    rd_logging = 0;
  endtask

  task automatic test_w1c_cleaning(input int bit_index);
    string name;
    longint signed base_set [2];
    longint signed set_rel [2];
    longint signed base_map;
    longint signed base_cas;
    longint signed map_rel;
    longint signed cas_rel;
    bit final_bit;
    bit want;
    name = bit_index == 0 ? "RELEASED" : "FREE_LOW";
    watchdog_cycles = 2000000;
    dram_latency = 44;
    xlat_latency = 36;
    wait_reset_done();
    edge_checks = 1;
    cycle_master = 1;
    cleaning_trial(bit_index, 0, 0, base_set, final_bit, base_map, base_cas);
    $display("w1c %s: with no W1C, FREE_LOW set at clk edge %0d and RELEASED at %0d after the release, first map read at %0d, last CAS response at %0d",
             name, base_set[1], base_set[0], base_map, base_cas);
    if (base_set[0] <= 0 || base_set[1] <= 0 || !final_bit) begin
      fail($sformatf("cleaning with no W1C: FREE_LOW at %0d, RELEASED at %0d, %s reads %b",
                     base_set[1], base_set[0], name, final_bit));
      return;
    end
    for (int k = -4; k <= 3; k++) begin
      cleaning_trial(bit_index, base_set[bit_index] + 2 * k, base_set[0] + 200, set_rel, final_bit,
                     map_rel, cas_rel);
      want = k <= 0;
      $display("w1c %s: event %0d clk_axi edges from the W1C's acting edge: %s reads %b",
               name, -k, name, final_bit);
      if (map_rel != base_map || cas_rel != base_cas)
        fail($sformatf("trial %0d: first map read at %0d and last CAS response at %0d, not %0d and %0d as in the first trial",
                       k, map_rel, cas_rel, base_map, base_cas));
      if (k != 0 && set_rel[bit_index] != base_set[bit_index])
        fail($sformatf("trial %0d: %s set at clk edge %0d after the release, not %0d as in the first trial",
                       k, name, set_rel[bit_index], base_set[bit_index]));
      if (final_bit !== want)
        fail($sformatf("%s event %0d clk_axi edges from the W1C's acting edge: the bit reads %b, expected %b",
                       name, -k, final_bit, want));
    end
  endtask

  // WRITE PENDING AT A RESET
  // The first DRAM write of a cleaning is held at the pins by dram_wr_req_ready, and a reset
  // of eight cycles starts five cycles later. Its valid must be low from the second clk edge
  // of the reset on, with no transfer, and stay low through the quiet window once ready is
  // back.
  task automatic test_reset_pending_write();
    localparam int VICTIM = 22;
    logic [31:0]  addr;
    logic [511:0] data;
    logic [63:0]  strb;
    int fell;
    int accepted;
    dram_latency = 44;
    xlat_latency = 36;
    setup();
    for (int seg = 100; seg < 104; seg++)
      reg_write(R_FREE_PUSH, seg);
    dram_wr_hold = 1;
    reg_write(R_CTRL, 32'h81);
    fill_segment(VICTIM, 64, 1, 1, 0, 0);
    command(OP_OPEN, VICTIM);
    close_segment(VICTIM, 64, 64);
    for (int n = 0; n < 60000; n++) begin
      @(negedge clk);
      if (dram_wr_req_valid === 1'b1)
        break;
    end
    if (dram_wr_req_valid !== 1'b1) begin
      fail("no DRAM write within 60,000 cycles");
      return;
    end
    addr = dram_wr_req_addr;
    data = dram_wr_req_data;
    strb = dram_wr_req_strb;
    accepted = wr_accepted;
    repeat (5) begin
      @(negedge clk);
      if (dram_wr_req_valid !== 1'b1 || dram_wr_req_addr !== addr || dram_wr_req_data !== data ||
          dram_wr_req_strb !== strb)
        fail("DRAM write withdrawn or changed while held before the reset");
    end
    @(posedge clk);
    reset_cycles = 8;
    fell = 0;
    wait (rst_n === 1'b0);
    while (!rst_n) begin
      @(negedge clk);
      if (fell == 0 && dram_wr_req_valid !== 1'b1)
        fell = low_edges;
    end
    $display("reset_pending_write: the held write to beat %h has its valid low from clk edge %0d of the reset on",
             addr, fell);
    if (fell != 2)
      fail($sformatf("held DRAM write withdrawn after clk edge %0d of the reset, expected the second", fell));
    dram_wr_hold = 0;
    for (int n = 1; n < 2048; n++) begin
      @(negedge clk);
      if (dram_wr_req_valid === 1'b1) begin
        fail($sformatf("DRAM write valid %0d cycles after rst_n rose, inside the quiet window", n));
        break;
      end
    end
    if (wr_accepted != accepted)
      fail($sformatf("%0d DRAM writes transferred across the reset, expected none", wr_accepted - accepted));
  endtask

  // RESET IN THE QUIET WINDOW
  // A reset of 8 cycles, then a second reset of 8 to 11 cycles whose first low edge is a
  // drawn edge of the first quiet window. Read and CAS responses arrive while rst_n is low
  // and at set edges of each window. Nothing may be requested from the third edge of a reset
  // to the end of the window that follows it, QUIET must read 1 inside the last window and 0
  // after it, and CNT_RESP_DISCARDED must count exactly the responses of the last window.
  // With first set, a read and a CAS response also come in the first cycle of each window.
  bit quiet_checks = 0;
  bit quiet_inject = 0;
  bit quiet_first = 0;      // a read and a CAS response in the first cycle in which rst_n is high
  int quiet_low = 0;        // clk edges that sampled rst_n low, in the current reset
  int quiet_edge = 0;       // clk edges that sampled rst_n high since the last reset
  int quiet_seen = 0;       // read and CAS responses at the pins in the current window

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_low++;
      quiet_edge = 0;
      quiet_seen = 0;
    end else begin
      quiet_low = 0;
      quiet_edge++;
      if (quiet_edge <= 2048)
        quiet_seen += int'(dram_rd_rsp_valid === 1'b1) + int'(cas_rsp_valid === 1'b1);
    end
    if (quiet_checks && ((rst_n && quiet_edge <= 2048) || (!rst_n && quiet_low >= 3)) &&
        (dram_rd_req_valid !== 1'b0 || dram_wr_req_valid !== 1'b0 || cas_req_valid !== 1'b0))
      fail($sformatf("request at clk edge %0d %s (read %b, write %b, CAS %b)",
                     rst_n ? quiet_edge : quiet_low,
                     rst_n ? "of the quiet window" : "of a reset",
                     dram_rd_req_valid, dram_wr_req_valid, cas_req_valid));
  end

  // Responses are driven a little after the falling edge, once the models have driven theirs.
  always begin
    int next;
    bit rd;
    bit cas;
    @(negedge clk);
    #(period_ns / 8.0);
    if (quiet_inject) begin
      next = rst_n ? quiet_edge + 1 : quiet_low + 1;
      rd = rst_n ? (next inside {2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 64, 255, 256, 257, 512, 1024,
                                1536, 2000, 2040, 2044, 2045, 2046, 2047, 2048} || (quiet_first && next == 1))
                 : next % 3 == 0;
      cas = rst_n ? (next inside {3, 9, 12, 256, 1024, 2046, 2047, 2048} || (quiet_first && next == 1))
                  : next % 4 == 1;
      if (rd && dram_rd_rsp_valid !== 1'b1) begin
        dram_rd_rsp_valid = 1'b1;
        dram_rd_rsp_data = {16{32'hDEAD_BEEF}};
      end
      if (cas && cas_rsp_valid !== 1'b1) begin
        cas_rsp_valid = 1'b1;
        cas_rsp_tag = 5'(next % 22);
        cas_rsp_pass = next[0];
      end
    end
  end

  task automatic quiet_trial(input int offset, input int length);
    logic [31:0] data;
    string what;
    what = $sformatf("second reset of %0d cycles from edge %0d of the quiet window", length, offset);
    repeat (4) @(negedge clk);
    @(posedge clk);
    reset_cycles = 8;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    do begin
      @(posedge clk);
      #0.01;
    end while (quiet_edge < offset - 1);
    reset_cycles = length;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    while (quiet_edge < 300)
      @(negedge clk);
    reg_read(R_STATUS, data);
    if (data[3] !== 1'b1)
      fail($sformatf("%s: STATUS.QUIET %b about 300 cycles into the window, expected 1", what, data[3]));
    while (quiet_edge < 2100)
      @(negedge clk);
    reg_read(R_CNT_DISCARDED, data);
    $display("quiet_window: %s, rst_n rose at cycle %0d: CNT_RESP_DISCARDED %0d, %0d responses in the window",
             what, reset_rise, data, quiet_seen);
    if (data != quiet_seen)
      fail($sformatf("%s: CNT_RESP_DISCARDED reads %0d, expected the %0d responses of the window",
                     what, data, quiet_seen));
    reg_read(R_STATUS, data);
    if (data[3] !== 1'b0)
      fail($sformatf("%s: STATUS.QUIET %b after the window, expected 0", what, data[3]));
  endtask

  task automatic test_quiet_window(input bit first);
    int offsets [] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 17, 33, 64, 129, 255, 256, 257, 258, 511,
                       1024, 1025, 1536, 2000, 2040, 2044, 2045, 2046, 2047, 2048, 2049, 2050};
    watchdog_cycles = 1000000;
    wait_reset_done();
    edge_checks = 1;
    cycle_master = 1;
    quiet_checks = 1;
    quiet_first = first;
    quiet_inject = 1;
    foreach (offsets[i])
      quiet_trial(offsets[i], 8 + i % 4);
    quiet_inject = 0;
    quiet_checks = 0;
  endtask

  // RUN
  task automatic finish_run();
    $display("test %s: %0d cycles, %0d errors", test, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("test=%s", test))
      test = "";
    trace_epoch = $test$plusargs("trace_epoch");
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    fork
      begin
        while (cycle < watchdog_cycles)
          @(negedge clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
        finish_run();
      end
    join_none
`ifdef BENCH_PORTS_ONLY
    if (!(test inside {"full_destination", "full_destination_mid_beat", "close_in_sweep",
                       "eight_victims", "map_rate", "epoch_queue", "epoch_behind_init",
                       "switch_in_beat", "switch_in_beat_partial"})) begin
      fail($sformatf("test %s needs the bench's probes, which BENCH_PORTS_ONLY leaves out", test));
      finish_run();
    end
`endif
    case (test)
      "full_destination":          test_full_destination(-1);
      "full_destination_mid_beat": test_full_destination(8191);
      "switch_in_beat":            test_switch_in_beat(3, -1);
      "switch_in_beat_partial":    test_switch_in_beat(2, 8191);
      "close_in_sweep":            test_close_in_sweep();
      "eight_victims":             test_eight_victims();
      "map_rate":                  test_map_rate();
      "epoch_queue":               test_epoch_queue();
      "reset_port":                test_reset_port();
      "power_up":                  test_power_up();
      "axi_edges":                 test_axi_edges();
      "w1c_event":                 test_w1c_event();
      "epoch_behind_init":         test_epoch_behind_init();
      "epoch_then_close":          test_epoch_then_close();
      "epoch_reset":               test_epoch_reset();
      "reset_pending_dram":        test_reset_pending(0);
      "reset_pending_cas":         test_reset_pending(1);
      "epoch_then_close_busy":     test_epoch_then_close_busy();
      "epoch_thirteen":            test_epoch_thirteen();
      "epoch_eighth":              test_epoch_eighth();
      "epoch_close_queued":        test_epoch_close_queued();
      "w1c_released":              test_w1c_cleaning(0);
      "w1c_free_low":              test_w1c_cleaning(1);
      "reset_pending_write":       test_reset_pending_write();
      "quiet_window":              test_quiet_window(0);
      "quiet_first_response":      test_quiet_window(1);
      default:                     fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
