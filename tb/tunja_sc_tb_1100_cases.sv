module tunja_sc_tb_1100_cases;

  timeunit 1ns;
  timeprecision 1ps;

  import tunja_sc_tb_pkg::R_CTRL, tunja_sc_tb_pkg::R_STATUS, tunja_sc_tb_pkg::R_DATA_BASE,
         tunja_sc_tb_pkg::R_RMAP_BASE, tunja_sc_tb_pkg::R_COLD_AGE, tunja_sc_tb_pkg::R_DRAIN,
         tunja_sc_tb_pkg::R_FLUSH_WAIT, tunja_sc_tb_pkg::R_CMD, tunja_sc_tb_pkg::R_ARG_LO,
         tunja_sc_tb_pkg::R_ARG_HI, tunja_sc_tb_pkg::R_TABLE_LO, tunja_sc_tb_pkg::R_TABLE_HI,
         tunja_sc_tb_pkg::R_FREE_PUSH, tunja_sc_tb_pkg::R_RELEASED_POP,
         tunja_sc_tb_pkg::R_CNT_MOVED, tunja_sc_tb_pkg::R_CNT_CLOSED;
  import tunja_sc_tb_pkg::OP_INIT, tunja_sc_tb_pkg::OP_OPEN, tunja_sc_tb_pkg::OP_CLOSE,
         tunja_sc_tb_pkg::OP_READ, tunja_sc_tb_pkg::OP_EPOCH;
  import tunja_sc_tb_pkg::ST_CLOSED, tunja_sc_tb_pkg::ST_VICTIM;
  import tunja_sc_tb_pkg::RESP_OK, tunja_sc_tb_pkg::RESP_SLVERR;
  import tunja_sc_tb_pkg::SEG_SLOTS, tunja_sc_tb_pkg::MAP_BEATS;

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
    .ntc_valid         (1'b0),
    .ntc_line          (31'h0),
    .ntc_location      (32'h0),
    .ntc_slot          (14'h0),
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

  always @(posedge clk) begin
    if (rst_n && released_edges < 4)
      released_edges++;
    low_edges = rst_n ? 0 : low_edges + 1;
  end

  // The divider's phase is unknown in a power-up reset from X until the second edge after
  // the release edge sets it, so the outputs are judged from there on, and clk_axi_phase,
  // a register of the divider's strobe, from the edge after.
  always @(negedge clk) begin
    if (released_edges >= 3) begin
      if ($isunknown({dram_rd_req_valid, dram_wr_req_valid, cas_req_valid, s_axil_awready,
                      s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq,
                      scan_out}))
        fail("control output unknown after the power-up reset was released");
      if (released_edges >= 4 && $isunknown(clk_axi_phase))
        fail("clk_axi_phase unknown after the power-up reset was released");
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

  always @(negedge clk) begin
    logic [511:0] beat;
    dram_wr_req_ready = 1'b1;
    if (rst_n && dram_wr_req_valid === 1'b1) begin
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

    dram_rd_req_ready = 1'b1;
    if (rst_n && dram_rd_req_valid === 1'b1) begin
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
    case (test)
      "full_destination":          test_full_destination(-1);
      "full_destination_mid_beat": test_full_destination(8191);
      "close_in_sweep":            test_close_in_sweep();
      "eight_victims":             test_eight_victims();
      "map_rate":                  test_map_rate();
      "epoch_queue":               test_epoch_queue();
      default:                     fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
