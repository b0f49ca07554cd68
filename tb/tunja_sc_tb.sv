module tunja_sc_tb;

  import tunja_sc_tb_pkg::*;

  // CLOCK AND RESET
  real   period_ns = 1.0;
  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  string test = "";
  int    seed = 1;
  int    reset_phase = 0;
  longint unsigned watchdog_cycles = 400000;
  int    trace = 0;
  bit    axi_read_open = 0;

  // DRAM SIDE
  logic         dram_rd_req_valid;
  logic         dram_rd_req_ready;
  logic [31:0]  dram_rd_req_addr;
  logic         dram_rd_rsp_valid;
  logic [511:0] dram_rd_rsp_data;
  logic         dram_wr_req_valid;
  logic         dram_wr_req_ready;
  logic [31:0]  dram_wr_req_addr;
  logic [511:0] dram_wr_req_data;
  logic [63:0]  dram_wr_req_strb;

  // TRANSLATION SIDE
  logic         cas_req_valid;
  logic         cas_req_ready;
  logic [4:0]   cas_req_tag;
  logic [30:0]  cas_req_line;
  logic [31:0]  cas_req_expected;
  logic [31:0]  cas_req_new;
  logic [13:0]  cas_req_slot;
  logic         cas_rsp_valid;
  logic [4:0]   cas_rsp_tag;
  logic         cas_rsp_pass;
  logic         ntc_valid = 1'b0;
  logic [30:0]  ntc_line = '0;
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

  // SCAN
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .ntc_line          (ntc_line),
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
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  tunja_sc_tb_dram u_dram (
    .clk               (clk),
    .dram_rd_req_valid (dram_rd_req_valid),
    .dram_rd_req_ready (dram_rd_req_ready),
    .dram_rd_req_addr  (dram_rd_req_addr),
    .dram_rd_rsp_valid (dram_rd_rsp_valid),
    .dram_rd_rsp_data  (dram_rd_rsp_data),
    .dram_wr_req_valid (dram_wr_req_valid),
    .dram_wr_req_ready (dram_wr_req_ready),
    .dram_wr_req_addr  (dram_wr_req_addr),
    .dram_wr_req_data  (dram_wr_req_data),
    .dram_wr_req_strb  (dram_wr_req_strb)
  );

  tunja_sc_tb_xlat u_xlat (
    .clk               (clk),
    .cas_req_valid     (cas_req_valid),
    .cas_req_ready     (cas_req_ready),
    .cas_req_tag       (cas_req_tag),
    .cas_req_line      (cas_req_line),
    .cas_req_expected  (cas_req_expected),
    .cas_req_new       (cas_req_new),
    .cas_req_slot      (cas_req_slot),
    .cas_rsp_valid     (cas_rsp_valid),
    .cas_rsp_tag       (cas_rsp_tag),
    .cas_rsp_pass      (cas_rsp_pass)
  );

  always @(posedge clk)
    cycle = cycle + 1;

  // RESET AND NOTICE PORT
  typedef struct {
    int unsigned line;
    logic [31:0] loc;
    int          slot;
    int          gap;
    longint unsigned at;
  } notice_t;

  localparam int NOTICE_NOW = 0;
  localparam int NOTICE_AT_RISE = 1;
  localparam int NOTICE_HELD = 2;

  notice_t ntc_q [$];
  int reset_cycles = 16;
  longint unsigned reset_start = 0;
  longint unsigned reset_rise = 0;
  int resets_done = 0;
  longint unsigned last_ntc = 0;
  longint unsigned ntc_sent_cycle = 0;
  int ntc_sent = 0;
  bit count_discards = 0;
  int discards_low = 0;
  int discards_high = 0;

  longint unsigned reset_arm = 0;
  int reset_length = 8;
  bit first_access_armed = 0;

  bit rising = 0;
  bit quiet = 0;
  bit sending = 0;
  notice_t ntc_now;
  notice_t rise_notice;
  bit rise_notice_armed = 0;

  always @(negedge clk) begin
    rising = 0;
    if (reset_arm != 0 && cycle == reset_arm) begin
      reset_cycles = reset_length;
      reset_arm = 0;
    end
    if (reset_cycles > 0) begin
      if (rst_n)
        reset_start = cycle;
      rst_n = 1'b0;
      reset_cycles--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      reset_rise = cycle;
      rising = 1;
      resets_done++;
      observations_clear();
      if (first_access_armed) begin
        s_axil_araddr = R_ID;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        axi_read_open = 1;
      end
    end

    ntc_valid = 1'b0;
    sending = 0;
    if (rising && rise_notice_armed) begin
      ntc_now = rise_notice;
      rise_notice_armed = 0;
      sending = 1;
    end else if (ntc_q.size() > 0 && rst_n == 1'b1) begin
      if (cycle >= last_ntc + longint'(ntc_q[0].gap) && cycle >= ntc_q[0].at) begin
        ntc_now = ntc_q.pop_front();
        sending = 1;
      end
    end
    if (sending) begin
      ntc_valid = 1'b1;
      ntc_line = ntc_now.line[30:0];
      ntc_location = ntc_now.loc;
      ntc_slot = ntc_now.slot[13:0];
      ntc_sent_cycle = cycle;
      ntc_sent++;
      if (trace > 1)
        $display("notice %0d: line %h location %h slot %0d", cycle, ntc_now.line, ntc_now.loc,
                 ntc_now.slot);
      if (cycle == last_ntc + 1) begin
        n_dropped++;
      end else begin
        shadow_notice(ntc_now.loc);
        n_notices++;
        last_ntc = cycle;
      end
    end

    // The first cycles of a reset are exempt: the port register and reset tree need them.
    quiet = (!rst_n && cycle >= reset_start + 3) || (rst_n && cycle <= reset_rise + 2040);
    dram_quiet = quiet;
    xlat_quiet = quiet;
    // The request valids come from registers that only the reset sets, so the models take
    // no request before the power-up reset has acted.
    ports_live |= !rst_n && cycle >= reset_start + 3;
    discarding = !rst_n || cycle <= reset_rise + 2048;

    if (count_discards && rst_n) begin
      if (cycle > reset_rise + 2 && cycle < reset_rise + 2046) begin
        discards_low += int'(dram_rd_rsp_valid) + int'(cas_rsp_valid);
      end
      if (cycle + 12 >= reset_start && cycle <= reset_rise + 2050) begin
        discards_high += int'(dram_rd_rsp_valid) + int'(cas_rsp_valid);
      end
    end else if (count_discards && !rst_n) begin
      discards_high += int'(dram_rd_rsp_valid) + int'(cas_rsp_valid);
    end
  end

  // OUTPUT CHECKS
  bit xcheck_on = 1;

  always @(negedge clk) begin
    if (xcheck_on && cycle >= reset_start + 4) begin
      if ($isunknown({dram_rd_req_valid, dram_wr_req_valid, cas_req_valid, s_axil_awready,
                      s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq,
                      clk_axi_phase, scan_out}))
        fail("control output unknown after reset");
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
    if (!rst_n && cycle >= reset_start + 4 &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
         s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("AXI ready or valid output high in reset");
  end

  // AXI4-LITE MASTER
  // Inputs change in the clk cycle that starts a clk_axi period and are judged in the cycle
  // that ends one, so both sides see them settled at the clk_axi edge.
  bit axi_busy = 0;
  bit axi_write_open = 0;

  task automatic axi_wait_phase(input logic level);
    int n;
    n = 0;
    do begin
      @(negedge clk);
      n++;
    end while (clk_axi_phase !== level && rst_n && n < 64);
    if (n >= 64)
      fail("clk_axi_phase stopped toggling");
  endtask

  task automatic axi_lock();
    while (axi_busy)
      @(negedge clk);
    axi_busy = 1;
  endtask

  task automatic axi_do_write(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output int resp);
    bit aw_done;
    bit w_done;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    int waited;
    axi_lock();
    resp = -1;
    axi_wait_phase(1'b1);
    if (rst_n) begin
      s_axil_awaddr = addr;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      axi_write_open = 1;
      aw_done = 0;
      w_done = 0;
      waited = 0;
      forever begin
        axi_wait_phase(1'b0);
        aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
        w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
        b_hs = s_axil_bvalid === 1'b1;
        if (b_hs && !(aw_done && w_done))
          fail("AXI write response before the write was taken");
        if (b_hs)
          resp = int'(s_axil_bresp);
        axi_wait_phase(1'b1);
        if (!rst_n) begin
          resp = -1;
          break;
        end
        if (aw_hs) begin
          s_axil_awvalid = 1'b0;
          aw_done = 1;
        end
        if (w_hs) begin
          s_axil_wvalid = 1'b0;
          w_done = 1;
        end
        if (b_hs)
          break;
        waited++;
        if (waited > 500) begin
          fail($sformatf("AXI write to %h not answered", addr));
          break;
        end
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axi_write_open = 0;
    axi_busy = 0;
  endtask

  task automatic axi_do_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    bit ar_done;
    bit ar_hs;
    bit r_hs;
    int waited;
    axi_lock();
    resp = -1;
    data = '0;
    axi_wait_phase(1'b1);
    if (rst_n) begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      axi_read_open = 1;
      ar_done = 0;
      waited = 0;
      forever begin
        axi_wait_phase(1'b0);
        ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
        r_hs = s_axil_rvalid === 1'b1;
        if (r_hs && !ar_done)
          fail("AXI read data before the address was taken");
        if (r_hs) begin
          data = s_axil_rdata;
          resp = int'(s_axil_rresp);
        end
        axi_wait_phase(1'b1);
        if (!rst_n) begin
          resp = -1;
          break;
        end
        if (ar_hs) begin
          s_axil_arvalid = 1'b0;
          ar_done = 1;
        end
        if (r_hs)
          break;
        waited++;
        if (waited > 500) begin
          fail($sformatf("AXI read of %h not answered", addr));
          break;
        end
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axi_read_open = 0;
    axi_busy = 0;
  endtask

  // Every access runs in one process, so the simulator builds the handshake code once.
  typedef struct {
    int          ticket;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axi_access_t;

  axi_access_t axi_queue [$];
  int axi_issued = 0;
  logic [31:0] axi_result_data [int];
  int axi_result_resp [int];

  initial begin
    axi_access_t access;
    logic [31:0] data;
    int resp;
    forever begin
      @(negedge clk);
      while (axi_queue.size() > 0) begin
        access = axi_queue.pop_front();
        data = '0;
        if (access.write)
          axi_do_write(access.addr, access.data, access.strb, resp);
        else
          axi_do_read(access.addr, data, resp);
        axi_result_data[access.ticket] = data;
        axi_result_resp[access.ticket] = resp;
      end
    end
  end

  task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output int resp);
    int ticket;
    axi_issued++;
    ticket = axi_issued;
    axi_queue.push_back('{ticket: ticket, write: write, addr: addr, data: data, strb: strb});
    while (!axi_result_resp.exists(ticket))
      @(negedge clk);
    rdata = axi_result_data[ticket];
    resp = axi_result_resp[ticket];
    axi_result_data.delete(ticket);
    axi_result_resp.delete(ticket);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output int resp);
    logic [31:0] unused;
    axi_access(1, addr, data, strb, unused, resp);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    axi_access(0, addr, 32'h0, 4'h0, data, resp);
  endtask

  // A response channel must stay quiet while no access of its kind is open.
  always @(negedge clk) begin
    if (rst_n && clk_axi_phase === 1'b0 && resets_done > 0) begin
      if (s_axil_bvalid === 1'b1 && !axi_write_open)
        fail("AXI write response without a write");
      if (s_axil_rvalid === 1'b1 && !axi_read_open)
        fail("AXI read data without a read");
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != RESP_OK && rst_n)
      fail($sformatf("write of %h to register %h answered %0d", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OK && rst_n)
      fail($sformatf("read of register %h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
  endtask

  // TABLE COMMANDS
  task automatic table_cmd_body(input int op, input int seg, input logic [38:0] arg);
    int resp;
    int tries;
    if (op == OP_CLOSE || op == OP_WRITE) begin
      reg_write(R_ARG_LO, arg[31:0]);
      reg_write(R_ARG_HI, {25'h0, arg[38:32]});
    end
    tries = 0;
    forever begin
      axi_write(R_CMD, {3'b000, seg[12:0], 13'h0, op[2:0]}, 4'hF, resp);
      if (resp == RESP_OK || resp < 0)
        break;
      if (resp != RESP_SLVERR)
        fail($sformatf("command %0d answered %0d", op, resp));
      repeat (8) @(negedge clk);
      tries++;
      if (tries > 4000) begin
        fail($sformatf("command %0d on segment %0d refused for good", op, seg));
        break;
      end
    end
    if (resp == RESP_OK) begin
      case (op)
        OP_INIT: shadow_init();
        OP_OPEN: begin
          sh_gran[seg] = '0;
          sh_lines[seg] = '0;
          sh_state[seg] = ST_OPEN;
        end
        OP_CLOSE: begin
          sh_gran[seg] = sh_gran[seg] + arg[16:0];
          sh_lines[seg] = sh_lines[seg] + arg[31:17];
          sh_epoch[seg] = cur_epoch;
          sh_state[seg] = ST_CLOSED;
        end
        OP_WRITE: begin
          sh_gran[seg] = arg[16:0];
          sh_lines[seg] = arg[31:17];
          sh_epoch[seg] = arg[36:32];
          sh_state[seg] = arg[38:37];
          sh_known[seg] = 1;
        end
        default: ;
      endcase
    end
  endtask

  task automatic table_read_body(input int seg, output logic [38:0] entry);
    logic [31:0] hi;
    logic [31:0] lo;
    int waited;
    table_cmd_body(OP_READ, seg, '0);
    waited = 0;
    entry = '0;
    forever begin
      reg_read(R_TABLE_HI, hi);
      if (hi[31])
        break;
      if (!rst_n)
        return;
      waited++;
      if (waited > 400) begin
        fail($sformatf("READ of segment %0d never completed", seg));
        return;
      end
    end
    reg_read(R_TABLE_LO, lo);
    entry = {hi[6:0], lo};
  endtask

  // Polls until the entry matches, because passes of the ranker run in the background.
  task automatic expect_entry(input int seg, input logic [38:0] want, input logic [38:0] mask,
                              input string what);
    logic [38:0] entry;
    longint unsigned start;
    start = cycle;
    forever begin
      table_read(seg, entry);
      if ((entry & mask) == (want & mask))
        return;
      if (cycle > start + 30000) begin
        fail($sformatf("%s: segment %0d entry %h, expected %h (mask %h)", what, seg, entry,
                       want, mask));
        return;
      end
      repeat (200) @(negedge clk);
    end
  endtask

  function automatic logic [38:0] shadow_entry(int seg);
    return {sh_state[seg], sh_epoch[seg], sh_lines[seg], sh_gran[seg]};
  endfunction

  task automatic wait_cmd_done();
    logic [31:0] data;
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(R_IRQ_STATUS, data);
      if (data[3])
        break;
      if (cycle > start + 20000) begin
        fail("command completion never flagged");
        break;
      end
    end
    reg_write(R_IRQ_STATUS, 32'h8);
  endtask

  task automatic init_table();
    logic [31:0] status;
    longint unsigned start;
    reg_write(R_IRQ_STATUS, 32'h8);
    start = cycle;
    table_cmd(OP_INIT, 0, '0);
    wait_cmd_done();
    if (cycle < start + 2000)
      fail($sformatf("INIT done after %0d cycles", cycle - start));
    reg_read(R_STATUS, status);
    if (status[0])
      fail("STATUS.INIT_BUSY still set after INIT completed");
  endtask

  task automatic kick_epoch_body();
    logic [31:0] status;
    logic [4:0] epoch_was;
    longint unsigned start;
    reg_read(R_STATUS, status);
    epoch_was = status[12:8];
    table_cmd_body(OP_EPOCH, 0, '0);
    start = cycle;
    forever begin
      reg_read(R_STATUS, status);
      if (status[12:8] != epoch_was)
        break;
      if (cycle > start + PASS_BOUND) begin
        fail("EPOCH command never advanced the epoch");
        return;
      end
      repeat (32) @(negedge clk);
    end
    if (status[12:8] != epoch_was + 5'd1)
      fail($sformatf("epoch moved from %0d to %0d", epoch_was, status[12:8]));
    cur_epoch = status[12:8];
    shadow_clamp();
  endtask

  // Table commands, READs and epoch steps also run in one process of their own.
  typedef struct {
    int          ticket;
    int          kind;
    int          op;
    int          seg;
    logic [38:0] arg;
  } table_request_t;

  table_request_t table_queue [$];
  int table_issued = 0;
  logic [38:0] table_result [int];

  initial begin
    table_request_t request;
    logic [38:0] entry;
    forever begin
      @(negedge clk);
      while (table_queue.size() > 0) begin
        request = table_queue.pop_front();
        entry = '0;
        case (request.kind)
          0: table_cmd_body(request.op, request.seg, request.arg);
          1: table_read_body(request.seg, entry);
          default: kick_epoch_body();
        endcase
        table_result[request.ticket] = entry;
      end
    end
  end

  task automatic table_call(input int kind, input int op, input int seg, input logic [38:0] arg,
                            output logic [38:0] entry);
    int ticket;
    table_issued++;
    ticket = table_issued;
    table_queue.push_back('{ticket: ticket, kind: kind, op: op, seg: seg, arg: arg});
    while (!table_result.exists(ticket))
      @(negedge clk);
    entry = table_result[ticket];
    table_result.delete(ticket);
  endtask

  task automatic table_cmd(input int op, input int seg, input logic [38:0] arg);
    logic [38:0] unused;
    table_call(0, op, seg, arg, unused);
  endtask

  task automatic table_read(input int seg, output logic [38:0] entry);
    table_call(1, OP_READ, seg, '0, entry);
  endtask

  task automatic kick_epoch();
    logic [38:0] unused;
    table_call(2, OP_EPOCH, 0, '0, unused);
  endtask

  // SOFTWARE SERVICE
  int free_pool [$];
  int free_target = 2;
  bit service_on = 0;
  bit service_active = 0;

  task automatic free_push(input int seg);
    zero_map(seg);
    is_dest[seg] = 1;
    sh_gran[seg] = '0;
    sh_lines[seg] = '0;
    pass_gran[seg] = '0;
    pass_lines[seg] = '0;
    sh_known[seg] = 1;
    reg_write(R_FREE_PUSH, {19'h0, seg[12:0]});
  endtask

  task automatic handle_release(input int seg);
    if (!is_victim[seg])
      fail($sformatf("released segment %0d is no victim", seg));
    if (seg_pointers[seg] != 0)
      fail($sformatf("segment %0d released while %0d lines still point into it", seg,
                     seg_pointers[seg]));
    is_victim[seg] = 0;
    sh_state[seg] = ST_FREE;
    sh_known[seg] = 0;
    n_released++;
    released_order.push_back(seg);
  endtask

  task automatic pop_released();
    logic [31:0] data;
    forever begin
      reg_read(R_RELEASED_POP, data);
      if (!data[31] || !rst_n)
        break;
      handle_release(int'(data[12:0]));
    end
  endtask

  task automatic service_step();
    logic [31:0] status;
    reg_read(R_STATUS, status);
    if (!rst_n)
      return;
    if (int'(status[20:16]) < free_target && free_pool.size() > 0)
      free_push(free_pool.pop_front());
    if (status[27:24] != 0)
      pop_released();
  endtask

  initial begin
    forever begin
      repeat (48) @(negedge clk);
      if (service_on && rst_n && resets_done > 0) begin
        service_active = 1;
        service_step();
        service_active = 0;
      end
    end
  end

  task automatic service_pause();
    service_on = 0;
    while (service_active)
      @(negedge clk);
  endtask

  // EXPANDER MODEL
  typedef struct {
    int seg;
    int lines;
    int size_mode;
    int live_pct;
    int reloc_pct;
    int age;
    int unsigned seed;
    int unsigned line_base;
  } recipe_t;

  int exp_seg = -1;
  int exp_off = 0;
  int exp_slot = 0;
  int exp_lines = 0;
  int exp_granules = 0;
  int unsigned victim_lines [$];
  int unsigned other_lines [$];
  bit traffic_on = 0;
  int traffic_gap = 12;
  int victim_share = 25;
  int rewrites = 0;

  function automatic logic [63:0] recipe_draw(recipe_t r, int slot, int kind);
    return mix64({8'h0, r.seed[23:0], 32'((slot << 2) | kind)});
  endfunction

  function automatic int recipe_size(recipe_t r, int slot);
    if (r.size_mode == 0)
      return int'(recipe_draw(r, slot, 0) & 3) + 1;
    if (r.size_mode <= 4)
      return r.size_mode;
    return (slot == r.lines - 1) ? (r.size_mode >> 4) : (r.size_mode & 15);
  endfunction

  // Writes the segment's data and map as the expander left them; returns the live totals.
  function automatic void build_segment(recipe_t r, bit as_victim, output int granules,
                                        output int lines);
    int offset;
    int size;
    bit live;
    bit reloc;
    int unsigned line;
    offset = 0;
    granules = 0;
    lines = 0;
    map_zeroed[r.seg] = 0;
    for (int slot = 0; slot < r.lines; slot++) begin
      size = recipe_size(r, slot);
      live = ((recipe_draw(r, slot, 1) >> 16) % 100) < 64'(r.live_pct);
      reloc = ((recipe_draw(r, slot, 2) >> 16) % 100) < 64'(r.reloc_pct);
      line = (r.line_base + slot) & 32'h7FFF_FFFF;
      put_entry(r.seg, slot, make_entry(line, offset, size, live, reloc, 0));
      if (live && ptr_loc.exists(line))
        fail($sformatf("segment %0d reuses line %h", r.seg, line));
      if (live) begin
        put_line(r.seg, offset, size, line, 0);
        point(line, make_loc(r.seg, offset, size), slot, 0);
        if (as_victim)
          victim_lines.push_back(line);
        else
          other_lines.push_back(line);
        granules += size;
        lines++;
      end
      offset += size;
    end
    if (r.lines < SEG_SLOTS) begin
      put_entry(r.seg, r.lines, end_entry());
      // Live-looking entries after the end entry must be ignored.
      for (int slot = r.lines + 1; slot < SEG_SLOTS && slot % 8 != 0; slot++)
        put_entry(r.seg, slot, make_entry(32'h7EEE_0000 + slot, slot % 64, 2, 1, 0, 0));
    end
  endfunction

  task automatic register_segment(recipe_t r, int granules, int lines);
    if (r.age == 0) begin
      table_cmd(OP_OPEN, r.seg, '0);
      table_cmd(OP_CLOSE, r.seg, {7'h0, 15'(lines), 17'(granules)});
    end else begin
      table_cmd(OP_WRITE, r.seg, {2'(ST_CLOSED), cur_epoch - 5'(r.age), 15'(lines),
                                  17'(granules)});
    end
  endtask

  task automatic add_segment(recipe_t r, bit as_victim);
    int granules;
    int lines;
    build_segment(r, as_victim, granules, lines);
    register_segment(r, granules, lines);
  endtask

  task automatic expander_open(input int seg);
    zero_map(seg);
    exp_seg = seg;
    exp_off = 0;
    exp_slot = 0;
    exp_lines = 0;
    exp_granules = 0;
    table_cmd(OP_OPEN, seg, '0);
  endtask

  // Closes the expander's segment with what it appended; the end entry follows the last line.
  task automatic expander_close();
    put_entry(exp_seg, exp_slot, end_entry());
    table_cmd(OP_CLOSE, exp_seg, {7'h0, 15'(exp_lines), 17'(exp_granules)});
  endtask

  // A rewrite appends the new copy, moves the pointer, clears the dead copy's live bit and
  // only then queues the notice, as the expander does.
  notice_t held_notices [$];

  function automatic void rewrite(int unsigned line, int size, int mode = NOTICE_NOW,
                                  longint unsigned at = 0);
    notice_t notice;
    logic [31:0] old_loc;
    int old_slot;
    int unsigned version;
    logic [63:0] entry;
    if (!ptr_loc.exists(line) || exp_seg < 0)
      return;
    old_loc = ptr_loc[line];
    old_slot = int'(ptr_slot[line]);
    version = ptr_ver[line] + 1;
    put_line(exp_seg, exp_off, size, line, version);
    put_entry(exp_seg, exp_slot, make_entry(line, exp_off, size, 1, 0, 0));
    point(line, make_loc(exp_seg, exp_off, size), exp_slot, version);
    entry = get_entry(loc_seg(old_loc), old_slot);
    entry[49] = 1'b0;
    put_entry(loc_seg(old_loc), old_slot, entry);
    entry_cleared[slot_key(loc_seg(old_loc), old_slot)] = 1;
    notice = '{line: line, loc: old_loc, slot: old_slot, gap: 2, at: at};
    case (mode)
      NOTICE_AT_RISE: begin
        rise_notice = notice;
        rise_notice_armed = 1;
      end
      NOTICE_HELD: held_notices.push_back(notice);
      default: ntc_q.push_back(notice);
    endcase
    exp_off += size;
    exp_slot++;
    exp_lines++;
    exp_granules += size;
    rewrites++;
  endfunction

  function automatic void release_held();
    while (held_notices.size() > 0)
      ntc_q.push_back(held_notices.pop_front());
  endfunction

  // The traffic draws from its own hash sequence, so edits elsewhere in the bench leave the
  // workload unchanged.
  longint unsigned traffic_draws = 0;

  function automatic int traffic_pick(int range);
    traffic_draws++;
    return int'(mix64({32'(seed), 32'(traffic_draws)}) % 64'(range));
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (traffic_on && rst_n && ntc_q.size() < 2 && traffic_pick(traffic_gap) == 0) begin
        if (victim_lines.size() > 0 && traffic_pick(100) < victim_share)
          rewrite(victim_lines[traffic_pick(victim_lines.size())], 1 + traffic_pick(4));
        else if (other_lines.size() > 0)
          rewrite(other_lines[traffic_pick(other_lines.size())], 1 + traffic_pick(4));
      end
    end
  end

  task automatic notice_raw(input int seg, input int slot, input int size, input int gap);
    ntc_q.push_back('{line: 32'h7F00_0000 + ntc_sent, loc: make_loc(seg, slot % 1024, size),
                      slot: slot, gap: gap, at: 0});
  endtask

  task automatic wait_notices();
    while (ntc_q.size() > 0)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // CASE FILES
  logic [127:0] case_mem [0:4095];
  int case_len = 0;

  task automatic load_case(input string name);
    for (int i = 0; i < 4096; i++)
      case_mem[i] = {8'hFF, 120'h0};
    $readmemh(name, case_mem);
    case_len = 0;
    while (case_len < 4096 && case_mem[case_len][127:120] != 8'hFF)
      case_len++;
    if (case_len == 0)
      fail($sformatf("case file %s is empty", name));
  endtask

  function automatic recipe_t case_recipe(logic [127:0] r);
    recipe_t out;
    out.seg = int'(r[119:104]);
    out.lines = int'(r[103:88]);
    out.size_mode = int'(r[87:80]);
    out.live_pct = int'(r[79:72]);
    out.reloc_pct = int'(r[71:64]);
    out.age = int'(r[63:56]);
    out.seed = {8'h0, r[55:32]};
    out.line_base = r[31:0];
    return out;
  endfunction

  function automatic logic [63:0] case_param(int id);
    for (int i = 0; i < case_len; i++)
      if (case_mem[i][127:120] == 8'h06 && int'(case_mem[i][119:104]) == id)
        return case_mem[i][63:0];
    fail($sformatf("case parameter %0d missing", id));
    return '0;
  endfunction

  // COMMON SET-UP
  task automatic wait_reset_done();
    while (resets_done == 0 || !rst_n)
      @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  task automatic configure(input int max_bucket_value, input bit enable);
    max_bucket = max_bucket_value;
    reg_write(R_CTRL, {24'h0, 4'(max_bucket_value), 3'h0, enable});
  endtask

  task automatic setup(input int max_bucket_value);
    wait_reset_done();
    reg_write(R_DATA_BASE, data_base);
    reg_write(R_RMAP_BASE, rmap_base);
    configure(max_bucket_value, 0);
    reg_write(R_COLD_AGE, cold_age);
    init_table();
    cur_epoch = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      is_victim[s] = 0;
      vict_first_read[s] = 0;
    end
  endtask

  task automatic wait_released(input int segs [$], input longint unsigned limit);
    longint unsigned start;
    bit pending;
    start = cycle;
    forever begin
      pending = 0;
      foreach (segs[i])
        if (!victim_ever[segs[i]] || is_victim[segs[i]])
          pending = 1;
      if (!pending)
        return;
      if (cycle > start + limit) begin
        foreach (segs[i])
          if (!victim_ever[segs[i]] || is_victim[segs[i]])
            fail($sformatf("victim %0d %s", segs[i],
                           victim_ever[segs[i]] ? "never released" : "never nominated"));
        return;
      end
      repeat (64) @(negedge clk);
    end
  endtask

  task automatic wait_quiet(input int cycles, input longint unsigned limit);
    longint unsigned start;
    longint unsigned calm;
    start = cycle;
    calm = cycle;
    forever begin
      @(negedge clk);
      if (!models_idle() || dram_wr_req_valid === 1'b1 ||
          dram_rd_req_valid === 1'b1 || cas_req_valid === 1'b1 || ntc_q.size() > 0)
        calm = cycle;
      if (cycle >= calm + cycles)
        return;
      if (cycle > start + limit) begin
        fail("the block never went quiet");
        return;
      end
    end
  endtask

  // END-OF-TEST CHECKS

  function automatic void check_pointers();
    logic [31:0] loc;
    logic [63:0] entry;
    int seg;
    int lost;
    lost = 0;
    foreach (ptr_loc[line]) begin
      loc = ptr_loc[line];
      seg = loc_seg(loc);
      for (int g = 0; g < loc_size(loc); g++)
        if (get_granule(seg, loc_off(loc) + g) != granule_data(line, ptr_ver[line], g)) begin
          lost++;
          if (lost <= 5)
            fail($sformatf("line %h lost: granule %0d at %h does not hold its data", line, g,
                           loc));
          break;
        end
      entry = get_entry(seg, int'(ptr_slot[line]));
      if (entry != make_entry(line, loc_off(loc), loc_size(loc), 1, entry[50], 0)) begin
        lost++;
        if (lost <= 5)
          fail($sformatf("line %h at %h: map entry %0d of segment %0d reads %h", line, loc,
                         ptr_slot[line], seg, entry));
      end
      if (sh_state[seg] == ST_FREE && seg != exp_seg && is_dest[seg] == 0) begin
        lost++;
        if (lost <= 5)
          fail($sformatf("line %h points into FREE segment %0d", line, seg));
      end
    end
    if (lost > 0)
      fail($sformatf("%0d lines lost or misplaced", lost));
  endfunction

  task automatic check_destinations(output int closed);
    logic [63:0] entry;
    logic [38:0] table_entry;
    int offset;
    int lines;
    int live;
    int cold;
    int hot;
    closed = 0;
    for (int seg = 0; seg < SEGMENTS; seg++) begin
      if (!is_dest[seg])
        continue;
      offset = 0;
      lines = 0;
      live = 0;
      cold = 0;
      hot = 0;
      for (int slot = 0; slot < SEG_SLOTS; slot++) begin
        entry = get_entry(seg, slot);
        if (entry[51] || entry == 0)
          break;
        if (int'(entry[46:31]) != offset)
          fail($sformatf("destination %0d slot %0d at granule %0d, expected %0d", seg, slot,
                         entry[46:31], offset));
        offset = int'(entry[46:31]) + int'(entry[48:47]) + 1;
        lines++;
        if (entry[49]) begin
          live++;
          if (!dest_pre_reset[seg] && !victim_ever[seg] && (!ptr_loc.exists(int'(entry[30:0])) ||
              loc_seg(ptr_loc[int'(entry[30:0])]) != seg ||
              ptr_slot[int'(entry[30:0])] != slot))
            fail($sformatf("destination %0d entry %0d is live, but line %h points to %h slot %0d",
                           seg, slot, entry[30:0],
                           ptr_loc.exists(int'(entry[30:0])) ? ptr_loc[int'(entry[30:0])] : 0,
                           ptr_loc.exists(int'(entry[30:0])) ? ptr_slot[int'(entry[30:0])] : 0));
        end
        if (entry[49] && line_cold.exists(int'(entry[30:0]))) begin
          if (line_cold[int'(entry[30:0])])
            cold++;
          else
            hot++;
        end
      end
      if (lines == 0 && !dest_pre_reset[seg])
        continue;
      if (cold > 0 && hot > 0 && !dest_pre_reset[seg])
        fail($sformatf("destination %0d mixes %0d hot and %0d cold lines", seg, hot, cold));
      table_read(seg, table_entry);
      if (dest_pre_reset[seg])
        continue;
      sh_state[seg] = table_entry[38:37];
      sh_epoch[seg] = table_entry[36:32];
      if (table_entry[38:37] == 2'(ST_CLOSED)) begin
        closed++;
        if (table_entry[31:17] != 15'(sh_lines[seg] + pass_lines[seg]) ||
            table_entry[16:0] != 17'(sh_gran[seg] + pass_gran[seg]))
          fail($sformatf("closed destination %0d counts %0d lines %0d granules, expected %0d, %0d",
                         seg, table_entry[31:17], table_entry[16:0],
                         15'(sh_lines[seg] + pass_lines[seg]), 17'(sh_gran[seg] + pass_gran[seg])));
        if (lines != SEG_SLOTS)
          fail($sformatf("destination %0d closed with %0d lines", seg, lines));
      end else if (table_entry[38:37] == 2'(ST_OPEN)) begin
        if (table_entry[31:0] != {sh_lines[seg], sh_gran[seg]})
          fail($sformatf("open destination %0d counts %h, expected %h", seg, table_entry[31:0],
                         {sh_lines[seg], sh_gran[seg]}));
      end else if (table_entry[38:37] == 2'(ST_FREE) && !victim_ever[seg]) begin
        fail($sformatf("destination %0d holds %0d lines but reads FREE", seg, lines));
      end
    end
  endtask

  task automatic check_segments();
    logic [38:0] entry;
    for (int seg = 0; seg < SEGMENTS; seg++) begin
      if (is_dest[seg] || !sh_known[seg] || sh_state[seg] == ST_FREE)
        continue;
      table_read(seg, entry);
      if (entry != shadow_entry(seg))
        fail($sformatf("segment %0d entry %h, expected %h", seg, entry, shadow_entry(seg)));
    end
    foreach (released_order[i]) begin
      table_read(released_order[i], entry);
      if (entry[38:37] != 2'(ST_FREE))
        fail($sformatf("released victim %0d reads state %0d", released_order[i],
                       entry[38:37]));
    end
  endtask

  task automatic check_counters(input int closed, input bit after_reset);
    logic [31:0] data;
    int live_seen;
    int seg;
    int beat;
    live_seen = 0;
    foreach (vmap_live[addr]) begin
      void'(is_map(addr, seg, beat));
      if (beat <= vmap_end_beat[seg])
        live_seen += int'(vmap_live[addr]);
    end
    expect_reg(R_CNT_NOTICES, n_notices, "CNT_NOTICES");
    expect_reg(R_CNT_DROPPED, n_dropped, "CNT_NOTICES_DROPPED");
    expect_reg(R_CNT_MOVED, n_pass, "CNT_LINES_MOVED");
    expect_reg(R_CNT_FAILED, n_fail + n_dest_entries - n_cas_req, "CNT_CAS_FAILED");
    expect_reg(R_CNT_DEAD, live_seen - n_dest_entries, "CNT_LINES_DEAD");
    expect_reg(R_CNT_RELEASED, n_released, "CNT_VICTIMS_RELEASED");
    expect_reg(R_CNT_CLOSED, closed, "CNT_DEST_CLOSED");
    reg_read(R_CNT_DISCARDED, data);
    if (!after_reset && data != 0)
      fail($sformatf("CNT_RESP_DISCARDED reads %0d without a reset in traffic", data));
    if (after_reset && (int'(data) < discards_low || int'(data) > discards_high))
      fail($sformatf("CNT_RESP_DISCARDED reads %0d, expected %0d to %0d", data, discards_low,
                     discards_high));
  endtask

  task automatic check_histogram();
    logic [31:0] data;
    int want [16];
    longint unsigned start;
    bit same;
    for (int b = 0; b < 16; b++)
      want[b] = 0;
    for (int s = 0; s < SEGMENTS; s++)
      if (sh_state[s] == ST_CLOSED && (sh_known[s] || is_dest[s]))
        want[bucket_of(sh_gran[s] + (is_dest[s] ? pass_gran[s] : 17'h0), sh_epoch[s])]++;
    start = cycle;
    forever begin
      same = 1;
      for (int b = 0; b < 16 && same; b++) begin
        reg_read(R_HIST0 + 12'(4 * b), data);
        if (int'(data[13:0]) != want[b]) begin
          same = 0;
          if (cycle > start + PASS_BOUND)
            fail($sformatf("HIST%0d reads %0d, expected %0d", b, data[13:0], want[b]));
        end
      end
      if (same || cycle > start + PASS_BOUND)
        return;
      repeat (256) @(negedge clk);
    end
  endtask

  task automatic final_checks(input bit after_reset, input bit histogram);
    int closed;
    logic [31:0] status;
    traffic_on = 0;
    progress("final checks");
    wait_notices();
    progress("notices sent");
    wait_quiet(400, 60000);
    progress("block quiet");
    service_pause();
    pop_released();
    reg_read(R_STATUS, status);
    if (status[7:4] != 0)
      fail($sformatf("%0d victims still held at the end of the run", status[7:4]));
    progress("checking pointers");
    check_pointers();
    progress("checking destinations");
    check_destinations(closed);
    progress("checking segments");
    check_segments();
    check_counters(closed, after_reset);
    if (histogram) begin
      configure(max_bucket, 0);
      kick_epoch();
      check_histogram();
    end
  endtask

  // PROGRESS TRACE
  initial begin
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    forever begin
      repeat (256) @(negedge clk);
      if (trace > 0 && first_map_read != 0)
        $display("trace %0d: passes %0d fails %0d packed %0d reads %0d writes %0d cas %0d victims %0d",
                 cycle, n_pass, n_fail, n_dest_entries, rd_beats, wr_beats, cas_inflight,
                 victim_order.size());
    end
  end

  // FIGURES
  function automatic real ns_of(longint unsigned at_cycle);
    return real'(at_cycle) * period_ns;
  endfunction

  `include "tunja_sc_tb_tests.svh"

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("phase=%d", reset_phase))
      reset_phase = 0;
    if (!$value$plusargs("watch_line=%h", watch_line))
      watch_line = 0;
    void'($urandom(seed));
    bench_init();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    fork
      begin
        while (cycle < watchdog_cycles)
          @(negedge clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
        $display("notices queued %0d, AXI queued %0d, table queued %0d, models idle %0d",
                 ntc_q.size(), axi_queue.size(), table_queue.size(), models_idle());
        finish_run();
      end
    join_none
    case (test)
      "workload": test_workload();
      "reset":    test_reset();
      "table":    test_table();
      "drain":    test_drain();
      "stall":    test_stall();
      "fill":     test_fill();
      "random":   test_random();
      "protocol": test_protocol();
      "slots":    test_slots();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("test %s: %0d cycles, %0d errors", test, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
