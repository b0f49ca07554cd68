// Unit testbench of the grade's register file, with its configuration copies on clk_config.
`timescale 1ns/1ps
module sc_regfile_1100_tb;

  import sc_pkg::*;

  localparam realtime SKEW = 0.1ns;

  // REGISTER OFFSETS
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CTRL           = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] DATA_BASE      = 12'h014;
  localparam logic [11:0] RMAP_BASE      = 12'h018;
  localparam logic [11:0] COLD_AGE       = 12'h01C;
  localparam logic [11:0] DRAIN_INTERVAL = 12'h020;
  localparam logic [11:0] FLUSH_WAIT     = 12'h024;
  localparam logic [11:0] FREE_LOW       = 12'h028;
  localparam logic [11:0] CMD            = 12'h030;
  localparam logic [11:0] CMD_ARG_LO     = 12'h034;
  localparam logic [11:0] CMD_ARG_HI     = 12'h038;
  localparam logic [11:0] TABLE_DATA_LO  = 12'h040;
  localparam logic [11:0] TABLE_DATA_HI  = 12'h044;
  localparam logic [11:0] FREE_PUSH      = 12'h050;
  localparam logic [11:0] RELEASED_POP   = 12'h054;
  localparam logic [11:0] COUNTERS       = 12'h060;
  localparam logic [11:0] HIST0          = 12'h080;
  localparam logic [11:0] NOTICE_LOC     = 12'h0C0;
  localparam logic [11:0] NOTICE_INFO    = 12'h0C4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS AND RESETS
  // clk_axi is clk divided by two. In the default mode its edges come in the same time
  // step as clk's, as in the layout. With +axi_late=1 they come 10 ps later, so clk_axi
  // registers see clk registers already updated, as the divider flop gives in the RTL
  // simulation of the top. The reset follows the clock root: the divider runs at reset
  // entry until rst has been high for two edges and the register file's port register has
  // closed, and then stops high; it is set high at the second edge after rst falls. rst_axi
  // rises after rst and is held over two clk_axi edges after rst falls. The model starts
  // unknown, as the design does, and an unknown stop is taken as a stop, so clk_axi steps
  // from X to high at the first edge and closes the port there.
  logic       clk = 1'b0;
  logic       clk_axi;
  logic       clk_regs;
  logic       regs_gate;
  logic       rst_n = 1'b0;
  logic       rst;
  logic       rst_axi;
  logic       axi_edge;
  logic       axi_open;
  logic       divider;
  logic [1:0] axi_edges;
  int         axi_late = 0;

  logic       divider_stop;
  logic       divider_next;
  logic       rst_held;
  logic       rst_released;
  logic [1:0] edges_next;

  assign divider_stop = rst && rst_released && !axi_open;
  assign divider_next = divider_stop !== 1'b0 || (rst_released && !rst_held) || !divider;

  always_comb begin
    edges_next = axi_edges;
    if (rst)
      edges_next = 2'd0;
    else if (axi_edge && axi_edges != 2'd2)
      edges_next = axi_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    divider <= divider_next;
    axi_edge <= !divider_next;
    rst_held <= rst;
    rst_released <= rst_held;
    axi_edges <= edges_next;
    rst <= !rst_n;
    if (!axi_edge || rst_held)
      rst_axi <= edges_next != 2'd2;
  end

  initial begin
    logic rising;
    void'($value$plusargs("axi_late=%d", axi_late));
    forever begin
      #0.5ns;
      rising = divider_next;
      if (axi_late == 0)
        clk_axi = rising;
      clk = 1'b1;
      if (axi_late != 0)
        clk_axi <= #10ps rising;
      #0.5ns;
      clk = 1'b0;
    end
  end

  // Clock gate of the configuration registers
  always_latch begin
    if (!clk_axi)
      regs_gate = en_regs || rst_axi;
  end

  assign clk_regs = clk_axi && regs_gate;

  // Clock of the configuration copies
  // clk_config comes from the clocks unit itself, on the same clk and rst_n, so its gate
  // is the one of the design. Its divider runs in step with the model above, which is
  // checked below.
  logic clk_config;
  logic unit_rst;
  logic unit_rst_axi;
  logic unit_axi_edge;

  sc_clocks u_clocks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .en_rank       (1'b0),
    .en_vict       (1'b0),
    .en_extr       (1'b0),
    .en_hot        (1'b0),
    .en_cold       (1'b0),
    .en_swap       (1'b0),
    .en_wr         (1'b0),
    .en_regs       (en_regs),
    .axi_open      (axi_open),
    .clk_core      (),
    .clk_rank      (),
    .clk_vict      (),
    .clk_extr      (),
    .clk_hot       (),
    .clk_cold      (),
    .clk_swap      (),
    .clk_wr        (),
    .clk_axi       (),
    .clk_regs      (),
    .clk_config    (clk_config),
    .rst           (unit_rst),
    .rst_axi       (unit_rst_axi),
    .axi_edge      (unit_axi_edge),
    .quiet         (),
    .clk_axi_phase ()
  );

  // DUT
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
  logic         en_regs;
  logic         cfg_enable;
  logic [3:0]   cfg_max_bucket;
  logic [31:0]  cfg_data_base;
  logic [31:0]  cfg_rmap_base;
  logic [4:0]   cfg_cold_age;
  logic [15:0]  cfg_drain;
  logic [15:0]  cfg_flush_wait;
  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
  logic [2:0]   cmd_op;
  logic         cmd_add;
  logic [12:0]  cmd_seg;
  logic [38:0]  cmd_data;
  logic         tbl_rd_valid = 1'b0;
  logic [38:0]  tbl_rd_data = '0;
  logic         epoch_advance;
  logic         epoch_ready = 1'b1;
  logic         free_req_hot = 1'b0;
  logic         free_req_cold = 1'b0;
  logic         free_gnt_hot;
  logic         free_gnt_cold;
  logic [12:0]  free_seg;
  logic         rel_valid = 1'b0;
  logic         rel_ready;
  logic [12:0]  rel_seg = '0;
  logic         init_busy = 1'b0;
  logic         sweep_busy = 1'b0;
  logic         quiet = 1'b0;
  logic [3:0]   victims_active = '0;
  logic [4:0]   cur_epoch = '0;
  logic [223:0] hist = '0;
  logic         ev_notice = 1'b0;
  logic         ev_notice_drop = 1'b0;
  logic         ev_line_moved = 1'b0;
  logic         ev_cas_fail = 1'b0;
  logic         ev_line_dead = 1'b0;
  logic         ev_victim_rel = 1'b0;
  logic [1:0]   ev_rsp_discard = '0;
  logic [1:0]   ev_dest_closed = '0;
  logic         drop_valid;
  logic [31:0]  drop_loc = '0;
  logic [13:0]  drop_slot = '0;

  // Every notice drop here is a too-close one, whose record comes with its event.
  assign drop_valid = ev_notice_drop;

  sc_regfile dut (
    .clk_axi        (clk_axi),
    .clk_regs       (clk_regs),
    .clk            (clk),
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
    .ev_dest_closed (ev_dest_closed),
    .drop_valid     (drop_valid),
    .drop_cause     (1'b0),
    .drop_late      (1'b0),
    .drop_loc       (drop_loc),
    .drop_slot      (drop_slot)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #SKEW;
    end
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) begin
      @(posedge clk_axi);
      #SKEW;
    end
  endtask

  // AXI PROTOCOL CHECKS
  logic         last_bvalid = 1'b0;
  logic         last_bready = 1'b0;
  logic [1:0]   last_bresp;
  logic         last_rvalid = 1'b0;
  logic         last_rready = 1'b0;
  logic [1:0]   last_rresp;
  logic [31:0]  last_rdata;
  logic         axi_in_reset;

  always @(posedge clk) begin
    if (rst || rst_axi) begin
      if (cmd_valid || free_gnt_hot || free_gnt_cold || rel_ready && rst)
        fail("core handshake output high in reset");
    end
  end

  // From the second clk edge that samples rst_n low until the clk_axi domain leaves reset,
  // the AXI4-Lite ready and valid outputs and irq are low.
  int rst_n_low_edges = 0;

  always @(posedge clk) begin
    rst_n_low_edges = rst_n ? 0 : rst_n_low_edges + 1;
    #SKEW;
    if ((rst_n_low_edges >= 2 || rst_n_low_edges == 0 && (rst || rst_axi))
        && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq))
      fail("AXI handshake output or irq high in reset");
  end

  // Handshake outputs and irq change only with a clk_axi edge, at reset entry and release
  // too, in both divider phases.
  logic [5:0] last_handshake = '0;
  logic       last_clk_axi = 1'b1;

  always @(posedge clk) begin
    logic [5:0] handshake;
    #SKEW;
    handshake = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq};
    if (handshake != last_handshake && !(clk_axi && !last_clk_axi))
      fail($sformatf("AXI handshake output or irq changed between clk_axi edges (%b to %b)", last_handshake,
                     handshake));
    last_handshake = handshake;
    last_clk_axi = clk_axi;
  end

  always @(posedge clk_axi) begin
    axi_in_reset = rst || rst_axi;
    if (!axi_in_reset) begin
      if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp != last_bresp))
        fail("write response changed before bready");
      if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rresp != last_rresp || s_axil_rdata != last_rdata))
        fail("read response changed before rready");
    end
    last_bvalid = s_axil_bvalid && !axi_in_reset;
    last_bready = s_axil_bready;
    last_bresp = s_axil_bresp;
    last_rvalid = s_axil_rvalid && !axi_in_reset;
    last_rready = s_axil_rready;
    last_rresp = s_axil_rresp;
    last_rdata = s_axil_rdata;
  end

  // RESPONSE TIMING
  // A write acts at the clk_axi edge after the one at which its address and data have both
  // been taken, and a read at the edge after the one that took its address. BVALID and
  // RVALID rise at the clk_axi edge after the acting edge, except that a write refused for
  // its offset has BVALID at the acting edge. irq follows IRQ_STATUS and IRQ_ENABLE one
  // clk_axi edge later. Both orders of the clk and clk_axi edges must give these counts,
  // as the layout gives them.
  int          axi_edge_count = 0;
  int          write_both_edge = -1;
  int          read_address_edge = -1;
  logic        aw_seen = 1'b0;
  logic        w_seen = 1'b0;
  logic [11:0] aw_seen_address;
  logic        bvalid_after = 1'b0;
  logic        rvalid_after = 1'b0;
  logic        irq_expected;
  logic        irq_checked = 1'b0;
  int          responses_timed = 0;

  function automatic logic answered_late(input logic [11:0] address);
    return shadow.exists(address) || address == CMD || address == FREE_PUSH || address == IRQ_STATUS;
  endfunction

  always @(posedge clk_axi) begin
    int expected;
    axi_edge_count++;
    if (rst || rst_axi) begin
      write_both_edge = -1;
      read_address_edge = -1;
      aw_seen = 1'b0;
      w_seen = 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_seen = 1'b1;
        aw_seen_address = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready)
        w_seen = 1'b1;
      if (aw_seen && w_seen && write_both_edge < 0)
        write_both_edge = axi_edge_count;
      if (s_axil_arvalid && s_axil_arready)
        read_address_edge = axi_edge_count;
    end
    #SKEW;
    if (!rst && !rst_axi) begin
      if (s_axil_bvalid && !bvalid_after) begin
        expected = answered_late(aw_seen_address) ? 1 : 0;
        if (write_both_edge < 0)
          fail("BVALID without a write taken");
        else if (axi_edge_count - (write_both_edge + 1) != expected)
          fail($sformatf("BVALID of a write to %03h rose %0d clk_axi edges after the write acted, expected %0d",
                         aw_seen_address, axi_edge_count - (write_both_edge + 1), expected));
        responses_timed++;
        write_both_edge = -1;
        aw_seen = 1'b0;
        w_seen = 1'b0;
      end
      if (s_axil_rvalid && !rvalid_after) begin
        if (read_address_edge < 0)
          fail("RVALID without a read taken");
        else if (axi_edge_count - (read_address_edge + 1) != 1)
          fail($sformatf("RVALID rose %0d clk_axi edges after the read acted, expected 1",
                         axi_edge_count - (read_address_edge + 1)));
        responses_timed++;
        read_address_edge = -1;
      end
      if (irq_checked && irq !== irq_expected)
        fail($sformatf("irq %b, expected %b from IRQ_STATUS and IRQ_ENABLE one clk_axi edge before", irq,
                       irq_expected));
    end
    bvalid_after = s_axil_bvalid;
    rvalid_after = s_axil_rvalid;
    irq_expected = (dut.irq_status & dut.irq_enable) != 4'd0;
    irq_checked = !rst && !rst_axi;
  end

  // AXI DRIVER
  int ready_percent = 100;
  int write_order = -1;

  always @(posedge clk_axi) begin
    #SKEW;
    s_axil_bready = $urandom_range(99) < ready_percent;
    s_axil_rready = $urandom_range(99) < ready_percent;
  end

  task automatic drive_aw(input logic [11:0] address, input int delay);
    axi_cycles(delay);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    do
      @(posedge clk_axi);
    while (!s_axil_awready);
    #SKEW;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'($urandom);
  endtask

  task automatic drive_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    axi_cycles(delay);
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    do
      @(posedge clk_axi);
    while (!s_axil_wready);
    #SKEW;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = $urandom;
  endtask

  // AW and W come together, AW first or W first, at random or as write_order says.
  task automatic axi_write_resp(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [1:0] resp);
    int order;
    int gap;
    order = write_order >= 0 ? write_order : $urandom_range(2);
    gap = $urandom_range(1, 3);
    fork
      drive_aw(address, order == 2 ? gap : 0);
      drive_w(data, strobe, order == 1 ? gap : 0);
    join
    do
      @(posedge clk_axi);
    while (!(s_axil_bvalid && s_axil_bready));
    resp = s_axil_bresp;
    #SKEW;
  endtask

  task automatic axi_read_resp(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do
      @(posedge clk_axi);
    while (!s_axil_arready);
    #SKEW;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);
    do
      @(posedge clk_axi);
    while (!(s_axil_rvalid && s_axil_rready));
    data = s_axil_rdata;
    resp = s_axil_rresp;
    #SKEW;
  endtask

  int config_writes = 0;

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write_resp(address, data, strobe, resp);
    if (resp != expected)
      fail($sformatf("write of %03h answered %0d, expected %0d", address, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read_resp(address, data, resp);
    if (resp != expected_resp)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, resp, expected_resp));
    if (data != expected)
      fail($sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_resp(address, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %03h answered %0d", address, resp));
  endtask

  // CONFIGURATION SHADOW
  logic [31:0] shadow [logic [11:0]];
  logic [31:0] shadow_mask [logic [11:0]];
  int          regs_edges = 0;

  always @(posedge clk_regs) begin
    if (!rst_axi)
      regs_edges++;
  end

  logic [31:0] reset_value [logic [11:0]];

  task automatic shadow_reset();
    shadow[CTRL] = 32'h0000_0080;
    shadow[IRQ_ENABLE] = 32'h0;
    shadow[DATA_BASE] = 32'h0;
    shadow[RMAP_BASE] = 32'h0;
    shadow[COLD_AGE] = 32'd8;
    shadow[DRAIN_INTERVAL] = 32'd64;
    shadow[FLUSH_WAIT] = 32'd256;
    shadow[FREE_LOW] = 32'd2;
    shadow[CMD_ARG_LO] = 32'h0;
    shadow[CMD_ARG_HI] = 32'h0;
    shadow_mask[CTRL] = 32'h0000_00F1;
    shadow_mask[IRQ_ENABLE] = 32'h0000_000F;
    shadow_mask[DATA_BASE] = 32'hFFFF_FFFF;
    shadow_mask[RMAP_BASE] = 32'hFFFF_FFFF;
    shadow_mask[COLD_AGE] = 32'h0000_001F;
    shadow_mask[DRAIN_INTERVAL] = 32'h0000_FFFF;
    shadow_mask[FLUSH_WAIT] = 32'h0000_FFFF;
    shadow_mask[FREE_LOW] = 32'h0000_001F;
    shadow_mask[CMD_ARG_LO] = 32'hFFFF_FFFF;
    shadow_mask[CMD_ARG_HI] = 32'h0000_007F;
    reset_value = shadow;
  endtask

  task automatic config_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    int          edges_before;
    edges_before = regs_edges;
    merged = shadow[address];
    for (int b = 0; b < 4; b++) begin
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    end
    shadow[address] = merged & shadow_mask[address];
    write_expect(address, data, strobe, OKAY);
    if (regs_edges != edges_before + 1)
      fail($sformatf("config write of %03h gave %0d clk_regs edges", address, regs_edges - edges_before));
  endtask

  task automatic check_config_ports();
    if (cfg_enable != shadow[CTRL][0] || cfg_max_bucket != shadow[CTRL][7:4]
        || cfg_data_base != shadow[DATA_BASE] || cfg_rmap_base != shadow[RMAP_BASE]
        || cfg_cold_age != shadow[COLD_AGE][4:0] || cfg_drain != shadow[DRAIN_INTERVAL][15:0]
        || cfg_flush_wait != shadow[FLUSH_WAIT][15:0])
      fail("configuration ports differ from the registers");
  endtask

  task automatic check_config_reads();
    foreach (shadow[address])
      read_expect(address, shadow[address], OKAY);
    check_config_ports();
  endtask

  // COPY TIMING
  // In release 1.1 the configuration registers that clk logic reads were clk_regs
  // flops. Their clk copies must change only at a clk edge at which clk_regs rises, and
  // must hold the register's new value right after it: the written one outside reset,
  // the reset value in the clk_axi reset.
  localparam int COPY_W = 1 + 4 + 32 + 32 + 5 + 16 + 16 + 5 + 32 + 7;

  function automatic logic [COPY_W-1:0] copies_of(input logic [31:0] registers [logic [11:0]]);
    return {registers[CTRL][0], registers[CTRL][7:4], registers[DATA_BASE], registers[RMAP_BASE],
            registers[COLD_AGE][4:0], registers[DRAIN_INTERVAL][15:0], registers[FLUSH_WAIT][15:0],
            registers[FREE_LOW][4:0], registers[CMD_ARG_LO], registers[CMD_ARG_HI][6:0]};
  endfunction

  logic [COPY_W-1:0] copies;
  logic [COPY_W-1:0] last_copies;
  realtime           regs_rise_time = -1ns;
  int                copy_changes = 0;

  assign copies = {cfg_enable, cfg_max_bucket, cfg_data_base, cfg_rmap_base, cfg_cold_age, cfg_drain,
                   cfg_flush_wait, dut.free_low, dut.cmd_arg_lo, dut.cmd_arg_hi};

  always @(posedge clk_regs) regs_rise_time = $realtime;

  always @(posedge clk) begin
    realtime edge_time;
    logic    regs_edge;
    edge_time = $realtime;
    #SKEW;
    regs_edge = regs_rise_time >= edge_time;
    if (!$isunknown(last_copies) && copies !== last_copies) begin
      copy_changes++;
      if (!regs_edge)
        fail($sformatf("configuration copies changed at a clk edge without a clk_regs edge (%0h to %0h)",
                       last_copies, copies));
    end
    if (regs_edge && rst_axi && copies !== copies_of(reset_value))
      fail("configuration copies not at their reset values after a clk_regs edge in the clk_axi reset");
    if (regs_edge && !rst_axi && copies !== copies_of(shadow))
      fail($sformatf("configuration copies %0h after the write's clk_regs edge, expected %0h",
                     copies, copies_of(shadow)));
    last_copies = copies;
  end

  // The clocks unit and the clock model must agree, or the checks above compare the
  // copies with the wrong edges. Both start unknown and are known from the same edges.
  logic clocks_compared = 1'b1;

  always @(posedge clk) begin
    #SKEW;
    if (clocks_compared && {unit_rst, unit_rst_axi, unit_axi_edge} !== {rst, rst_axi, axi_edge})
      fail($sformatf("clocks unit gives rst %b rst_axi %b axi_edge %b, the model %b %b %b",
                     unit_rst, unit_rst_axi, unit_axi_edge, rst, rst_axi, axi_edge));
  end

  // TABLE UNIT MODEL
  // Takes commands at random, answers READs a few cycles later and runs INIT for
  // init_cycles cycles.
  typedef struct packed {
    logic [2:0]  op;
    logic        add;
    logic [12:0] seg;
    logic [38:0] data;
  } command_t;

  command_t    expected_cmds [$];
  int          cmd_ready_percent = 50;
  logic        cmd_hold = 1'b0;
  int          read_delay [$];
  logic [38:0] read_answer [$];
  logic [38:0] last_answer = '0;
  int          init_left = 0;
  int          init_cycles = 30;
  int          commands_taken = 0;
  int          epoch_pulses = 0;
  logic        last_epoch_advance = 1'b0;

  function automatic logic [38:0] answer_of(input logic [12:0] seg);
    return {seg[5:0], ~seg, seg, 7'h55};
  endfunction

  always @(posedge clk) begin
    command_t got;
    command_t want;
    logic     answered;
    answered = 1'b0;
    if (!rst) begin
      if (cmd_valid && cmd_ready) begin
        got = '{op: cmd_op, add: cmd_add, seg: cmd_seg, data: cmd_data};
        commands_taken++;
        if (expected_cmds.size() == 0) begin
          fail($sformatf("unexpected command %0d", cmd_op));
        end else begin
          want = expected_cmds.pop_front();
          if (want.op == OP_EPOCH)
            fail($sformatf("command %0d overtook a queued EPOCH", cmd_op));
          else if (got != want)
            fail($sformatf("command %0d add %b seg %0d data %010h, expected %0d add %b seg %0d data %010h",
                           got.op, got.add, got.seg, got.data, want.op, want.add, want.seg, want.data));
        end
        if (cmd_op == OP_READ) begin
          read_delay.push_back(3 + $urandom_range(4));
          read_answer.push_back(answer_of(cmd_seg));
        end
        if (cmd_op == OP_INIT)
          init_left = init_cycles;
      end
      for (int i = 0; i < read_delay.size(); i++)
        read_delay[i]--;
      if (read_delay.size() != 0 && read_delay[0] <= 0) begin
        void'(read_delay.pop_front());
        last_answer = read_answer.pop_front();
        answered = 1'b1;
      end
      if (init_left > 0)
        init_left--;
      if (epoch_advance) begin
        epoch_pulses++;
        if (!epoch_ready)
          fail("EPOCH sent while the ranker holds one");
        if (cmd_valid)
          fail("EPOCH and a table command sent in one cycle");
        if (expected_cmds.size() == 0 || expected_cmds[0].op != OP_EPOCH)
          fail("EPOCH sent out of order or never queued");
        else
          void'(expected_cmds.pop_front());
      end
      if (epoch_advance && last_epoch_advance)
        fail("epoch_advance longer than one cycle");
    end
    last_epoch_advance = epoch_advance;
    tbl_rd_valid <= #SKEW answered;
    tbl_rd_data <= #SKEW answered ? last_answer : 39'($urandom);
    init_busy <= #SKEW init_left > 0;
    cmd_ready <= #SKEW !cmd_hold && $urandom_range(99) < cmd_ready_percent;
  end

  // RANKER MODEL
  // After each EPOCH the ranker refuses the next for a random number of cycles, as it does
  // while it holds as many as it can count, or for as long as epoch_hold is set.
  logic epoch_hold = 1'b0;
  int   pass_left = 0;

  always @(posedge clk) begin
    if (rst)
      pass_left = 0;
    else if (epoch_advance)
      pass_left = $urandom_range(1, 40);
    else if (pass_left > 0)
      pass_left--;
    epoch_ready <= #SKEW pass_left == 0 && !epoch_hold;
  end

  // PACKER MODELS
  // A packer raises its request at random and drops it in the cycle after its grant.
  logic [12:0] expected_free [$];
  logic        packers_on = 1'b0;
  int          request_percent = 20;
  logic        want_hot = 1'b0;
  logic        want_cold = 1'b0;
  logic        last_grant_cold = 1'b1;
  int          grants = 0;
  int          grants_hot = 0;
  int          grants_cold = 0;

  always @(posedge clk) begin
    logic [12:0] want_seg;
    if (!rst) begin
      if (free_gnt_hot && free_gnt_cold)
        fail("two grants in one cycle");
      if (free_gnt_hot || free_gnt_cold) begin
        grants++;
        if (free_gnt_hot ? !want_hot : !want_cold)
          fail("grant without a request in the cycle before");
        if (want_hot && want_cold && free_gnt_cold != !last_grant_cold)
          fail("grant priority does not alternate");
        last_grant_cold = free_gnt_cold;
        if (free_gnt_hot)
          grants_hot++;
        else
          grants_cold++;
        if (expected_free.size() == 0) begin
          fail("grant with no segment pushed");
        end else begin
          want_seg = expected_free.pop_front();
          if (free_seg != want_seg)
            fail($sformatf("granted segment %0d, expected %0d", free_seg, want_seg));
        end
      end
    end
    if (rst)
      last_grant_cold = 1'b1;
    want_hot = free_req_hot && !free_gnt_hot;
    want_cold = free_req_cold && !free_gnt_cold;
    if (free_gnt_hot)
      free_req_hot <= #SKEW 1'b0;
    else if (packers_on && !free_req_hot)
      free_req_hot <= #SKEW $urandom_range(99) < request_percent;
    if (free_gnt_cold)
      free_req_cold <= #SKEW 1'b0;
    else if (packers_on && !free_req_cold)
      free_req_cold <= #SKEW $urandom_range(99) < request_percent;
  end

  // RELEASE MODEL
  logic [12:0] expected_released [$];
  int          releases_left = 0;
  int          releases_done = 0;
  logic        release_burst = 1'b0;

  always @(posedge clk) begin
    if (!rst && rel_valid && rel_ready) begin
      expected_released.push_back(rel_seg);
      releases_done++;
      releases_left--;
      if (releases_left > 0 && (release_burst || $urandom_range(1) == 0)) begin
        rel_seg <= #SKEW 13'($urandom);
      end else begin
        rel_valid <= #SKEW 1'b0;
      end
    end else if (!rst && releases_left > 0 && !rel_valid && (release_burst || $urandom_range(3) == 0)) begin
      rel_valid <= #SKEW 1'b1;
      rel_seg <= #SKEW 13'($urandom);
    end
  end

  // EVENT SOURCES
  logic        events_on = 1'b0;
  logic        events_driving = 1'b0;
  longint      event_count [8];

  always @(posedge clk) begin
    logic [1:0] discard;
    logic [1:0] closed;
    logic [5:0] single;
    if (events_on) begin
      single = 6'($urandom) & 6'($urandom);
      // A too-close notice is never taken, so the next notice is never too close.
      if (ev_notice_drop)
        single[1] = 1'b0;
      drop_loc <= #SKEW $urandom;
      drop_slot <= #SKEW 14'($urandom);
      discard = 2'($urandom_range(2));
      closed = 2'($urandom) & 2'($urandom);
      for (int i = 0; i < 6; i++)
        event_count[i] += single[i];
      event_count[6] += discard;
      event_count[7] += closed[0] + closed[1];
    end else begin
      single = '0;
      discard = '0;
      closed = '0;
    end
    // Directed tests drive the event inputs themselves while the source is off.
    if (events_on || events_driving) begin
      ev_notice <= #SKEW single[0];
    ev_notice_drop <= #SKEW single[1];
    ev_line_moved <= #SKEW single[2];
    ev_cas_fail <= #SKEW single[3];
    ev_line_dead <= #SKEW single[4];
    ev_victim_rel <= #SKEW single[5];
    ev_rsp_discard <= #SKEW discard;
    ev_dest_closed <= #SKEW closed;
    end
    events_driving = events_on;
  end

  task automatic check_counters();
    for (int i = 0; i < 8; i++)
      read_expect(COUNTERS + 12'(4 * i), 32'(event_count[i]), OKAY);
  endtask

  // COMMAND HELPERS
  task automatic command(input logic [2:0] op, input logic [12:0] seg, input logic [1:0] expected);
    logic [38:0] argument;
    argument = {shadow[CMD_ARG_HI][6:0], shadow[CMD_ARG_LO]};
    if (expected == OKAY && op == OP_ADD)
      expected_cmds.push_back('{op: OP_WRITE, add: 1'b1, seg: seg, data: argument});
    else if (expected == OKAY)
      expected_cmds.push_back('{op: op, add: 1'b0, seg: seg, data: argument});
    write_expect(CMD, {3'($urandom), seg, 13'($urandom), op}, 4'hF, expected);
  endtask

  task automatic wait_commands_drained(input int limit);
    int waited = 0;
    while ((expected_cmds.size() != 0 || read_delay.size() != 0 || init_left != 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (expected_cmds.size() != 0)
      fail($sformatf("%0d commands never reached the table port", expected_cmds.size()));
    cycles(4);
  endtask

  task automatic free_push(input logic [12:0] seg, input logic [1:0] expected);
    if (expected == OKAY)
      expected_free.push_back(seg);
    write_expect(FREE_PUSH, {19'($urandom), seg}, 4'hF, expected);
  endtask

  task automatic wait_grants(input int limit);
    int waited = 0;
    while (expected_free.size() != 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (expected_free.size() != 0)
      fail($sformatf("%0d free segments never granted", expected_free.size()));
  endtask

  // Stops the packer models and serves the requests they still hold.
  task automatic settle_packers();
    packers_on = 1'b0;
    cycles(2);
    while (free_req_hot || free_req_cold) begin
      if (expected_free.size() == 0)
        free_push(13'($urandom), OKAY);
      cycles(1);
    end
    wait_grants(200);
    cycles(4);
  endtask

  function automatic logic [31:0] status_word(input logic init_status, input logic cmd_full,
                                              input int free_level, input int released_level);
    logic [31:0] word;
    word = '0;
    word[0] = init_status;
    word[1] = cmd_full;
    word[2] = sweep_busy;
    word[3] = quiet;
    word[7:4] = victims_active;
    word[12:8] = cur_epoch;
    word[20:16] = 5'(free_level);
    word[27:24] = 4'(released_level);
    return word;
  endfunction

  // No control output may be unknown once the reset has acted.
  task automatic check_known(input string where);
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                    s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq, en_regs, cfg_enable,
                    cfg_max_bucket, cfg_data_base, cfg_rmap_base, cfg_cold_age, cfg_drain,
                    cfg_flush_wait, cmd_valid, cmd_op, cmd_seg, epoch_advance, free_gnt_hot,
                    free_gnt_cold, rel_ready}))
      fail($sformatf("unknown control output %s", where));
  endtask

  task automatic reset_block(input int length);
    cycles(1);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    while (rst || rst_axi)
      cycles(1);
    check_known("after reset");
    expected_cmds.delete();
    expected_free.delete();
    expected_released.delete();
    read_delay.delete();
    read_answer.delete();
    init_left = 0;
    releases_left = 0;
    for (int i = 0; i < 8; i++)
      event_count[i] = 0;
    shadow_reset();
  endtask

  // TESTS
  task automatic test_reset_values();
    read_expect(ID, 32'h5C5C_0001, OKAY);
    check_config_reads();
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    read_expect(IRQ_STATUS, 0, OKAY);
    read_expect(TABLE_DATA_LO, 0, OKAY);
    read_expect(TABLE_DATA_HI, 0, OKAY);
    read_expect(RELEASED_POP, 0, OKAY);
    read_expect(NOTICE_LOC, 0, OKAY);
    read_expect(NOTICE_INFO, 0, OKAY);
    check_counters();
    for (int i = 0; i < 16; i++)
      read_expect(HIST0 + 12'(4 * i), 0, OKAY);
    if (irq)
      fail("irq high after reset");
  endtask

  task automatic test_config_strobes();
    int writes;
    foreach (shadow[address]) begin
      config_write(address, $urandom, 4'hF);
      config_write(address, $urandom, 4'($urandom));
      config_write(address, $urandom, 4'h0);
    end
    check_config_reads();
    for (int k = 0; k < 40; k++) begin
      logic [11:0] address;
      writes = $urandom_range(shadow.num() - 1);
      foreach (shadow[a]) begin
        if (writes == 0)
          address = a;
        writes--;
      end
      config_write(address, $urandom, 4'($urandom));
      if ($urandom_range(1) == 0)
        read_expect(address, shadow[address], OKAY);
    end
    check_config_reads();

    // Back to the reset values for the tests that follow.
    foreach (shadow[a])
      config_write(a, reset_value[a], 4'hF);
    check_config_reads();
  endtask

  task automatic test_slverr();
    int edges_before;
    logic [11:0] unlisted [] = '{12'h02C, 12'h03C, 12'h048, 12'h04C, 12'h058, 12'h05C, 12'h0C8,
                                  12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h006, 12'h007};
    logic [11:0] read_only [] = '{ID, STATUS, TABLE_DATA_LO, TABLE_DATA_HI, RELEASED_POP,
                                   COUNTERS, COUNTERS + 12'h1C, HIST0, HIST0 + 12'h3C,
                                   NOTICE_LOC, NOTICE_INFO};
    edges_before = regs_edges;
    // Misaligned configuration write is refused and changes nothing.
    write_expect(CTRL + 12'd1, 32'hFFFF_FFFF, 4'hF, SLVERR);
    foreach (unlisted[i]) begin
      read_expect(unlisted[i], 0, SLVERR);
      write_expect(unlisted[i], $urandom, 4'hF, SLVERR);
    end
    foreach (read_only[i])
      write_expect(read_only[i], $urandom, 4'hF, SLVERR);
    read_expect(CMD, 0, SLVERR);
    read_expect(FREE_PUSH, 0, SLVERR);
    // CMD and FREE_PUSH need every strobe.
    for (int s = 0; s < 15; s++) begin
      write_expect(CMD, {3'd0, 13'd7, 13'd0, OP_OPEN}, 4'(s), SLVERR);
      write_expect(FREE_PUSH, 32'd7, 4'(s), SLVERR);
    end
    // OP 0 is refused.
    write_expect(CMD, {3'd0, 13'd7, 13'd0, 3'd0}, 4'hF, SLVERR);
    if (regs_edges != edges_before)
      fail("refused writes clocked the configuration registers");
    check_config_reads();
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    cycles(20);
    if (commands_taken != 0 || epoch_pulses != 0 || grants != 0)
      fail("a refused write reached the core side");
  endtask

  task automatic test_command_queue();
    logic [31:0] word;
    int          pulses_before;
    int          epochs_written;
    // Fill with the table port stalled: four taken, the fifth refused.
    cmd_hold = 1'b1;
    config_write(CMD_ARG_LO, 32'h1234_5678, 4'hF);
    config_write(CMD_ARG_HI, 32'h0000_0055, 4'hF);
    command(OP_OPEN, 13'd10, OKAY);
    config_write(CMD_ARG_LO, 32'hCAFE_F00D, 4'hF);
    command(OP_CLOSE, 13'd11, OKAY);
    config_write(CMD_ARG_HI, 32'h0000_002A, 4'h1);
    command(OP_WRITE, 13'd8191, OKAY);
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    command(OP_READ, 13'd12, OKAY);
    read_expect(STATUS, status_word(0, 1, 0, 0), OKAY);
    command(OP_CLOSE, 13'd13, SLVERR);
    command(OP_EPOCH, 13'd0, SLVERR);
    cycles(8);
    if (epoch_pulses != 0)
      fail($sformatf("EPOCH refused by a full queue gave %0d pulses", epoch_pulses));
    read_expect(STATUS, status_word(0, 1, 0, 0), OKAY);
    cmd_hold = 1'b0;
    wait_commands_drained(200);
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    read_expect(TABLE_DATA_LO, answer_of(13'd12) & 32'hFFFF_FFFF, OKAY);
    read_expect(TABLE_DATA_HI, {1'b1, 24'd0, 7'(answer_of(13'd12) >> 32)}, OKAY);

    // EPOCH waits in the queue behind a CLOSE and ahead of a READ, and while the ranker
    // still holds the previous one. The table and ranker models check the order.
    pulses_before = epoch_pulses;
    cmd_hold = 1'b1;
    command(OP_EPOCH, 13'd0, OKAY);
    cycles(8);
    epoch_hold = 1'b1;
    command(OP_CLOSE, 13'd20, OKAY);
    command(OP_EPOCH, 13'd0, OKAY);
    command(OP_EPOCH, 13'd0, OKAY);
    command(OP_READ, 13'd21, OKAY);
    command(OP_EPOCH, 13'd0, SLVERR);
    read_expect(STATUS, status_word(0, 1, 0, 0), OKAY);
    cmd_hold = 1'b0;
    cycles(40);
    if (epoch_pulses - pulses_before != 1 || expected_cmds.size() != 3)
      fail($sformatf("held ranker: %0d EPOCH pulses and %0d commands left", epoch_pulses - pulses_before,
                     expected_cmds.size()));
    epoch_hold = 1'b0;
    wait_commands_drained(400);
    if (epoch_pulses - pulses_before != 3)
      fail($sformatf("three EPOCH commands gave %0d pulses", epoch_pulses - pulses_before));
    read_expect(TABLE_DATA_LO, answer_of(13'd21) & 32'hFFFF_FFFF, OKAY);

    // READ clears VALID when queued and sets it when answered.
    cmd_hold = 1'b1;
    command(OP_READ, 13'd4000, OKAY);
    read_value(TABLE_DATA_HI, word);
    if (word[31])
      fail("TABLE_DATA_HI.VALID still set after a READ was queued");
    cmd_hold = 1'b0;
    wait_commands_drained(200);
    read_expect(TABLE_DATA_LO, answer_of(13'd4000) & 32'hFFFF_FFFF, OKAY);
    read_expect(TABLE_DATA_HI, {1'b1, 24'd0, 7'(answer_of(13'd4000) >> 32)}, OKAY);

    // ADD is queued as a WRITE with its add bit set.
    config_write(CMD_ARG_LO, 32'hFFFF_FFFE, 4'hF);
    command(OP_ADD, 13'd77, OKAY);
    command(OP_WRITE, 13'd78, OKAY);
    command(OP_ADD, 13'd79, OKAY);
    wait_commands_drained(200);

    // INIT_BUSY covers a queued INIT before the table raises init_busy.
    cmd_hold = 1'b1;
    init_cycles = 200;
    command(OP_INIT, 13'd0, OKAY);
    read_expect(STATUS, status_word(1, 0, 0, 0), OKAY);
    cmd_hold = 1'b0;
    cycles(12);
    read_expect(STATUS, status_word(1, 0, 0, 0), OKAY);
    wait_commands_drained(400);
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);

    // Random commands with the port taking them at random.
    cmd_ready_percent = 30;
    init_cycles = 10;
    pulses_before = epoch_pulses;
    epochs_written = 0;
    for (int k = 0; k < 30; k++) begin
      logic [2:0] op;
      op = 3'($urandom_range(1, 7));
      if ($urandom_range(3) == 0)
        config_write(CMD_ARG_LO, $urandom, 4'($urandom));
      if ($urandom_range(3) == 0)
        config_write(CMD_ARG_HI, $urandom, 4'hF);
      if (expected_cmds.size() < 2) begin
        epochs_written += int'(op == OP_EPOCH);
        command(op, 13'($urandom), OKAY);
      end
    end
    cmd_ready_percent = 50;
    wait_commands_drained(2000);
    if (epoch_pulses - pulses_before != epochs_written)
      fail($sformatf("%0d EPOCH commands gave %0d pulses", epochs_written, epoch_pulses - pulses_before));
  endtask

  task automatic test_free_fifo();
    int grants_before;
    // Sixteen taken, the seventeenth refused, level in STATUS.
    for (int i = 0; i < 16; i++)
      free_push(13'(100 + i), OKAY);
    free_push(13'd999, SLVERR);
    read_expect(STATUS, status_word(0, 0, 16, 0), OKAY);

    // Grants in push order, alternating when both packers ask.
    request_percent = 100;
    packers_on = 1'b1;
    wait_grants(200);
    packers_on = 1'b0;
    if (grants_hot != 8 || grants_cold != 8)
      fail($sformatf("grants hot %0d cold %0d with both packers asking", grants_hot, grants_cold));
    cycles(4);
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);

    // Random requests against pushes.
    request_percent = 10;
    packers_on = 1'b1;
    for (int k = 0; k < 40; k++) begin
      if (expected_free.size() < 12)
        free_push(13'($urandom), OKAY);
      axi_cycles($urandom_range(4));
    end
    wait_grants(2000);
    settle_packers();

    // One request takes one segment.
    for (int i = 0; i < 4; i++)
      free_push(13'(300 + i), OKAY);
    grants_before = grants;
    free_req_hot = 1'b1;
    cycles(10);
    free_req_cold = 1'b1;
    cycles(10);
    if (grants != grants_before + 2 || expected_free.size() != 2)
      fail($sformatf("two single requests took %0d segments", grants - grants_before));
    packers_on = 1'b1;
    wait_grants(100);
    settle_packers();

    // A packer that asks with the FIFO empty waits for the next push.
    grants_before = grants;
    free_req_hot = 1'b1;
    cycles(20);
    if (grants != grants_before)
      fail("grant from an empty FIFO");
    free_push(13'd4321, OKAY);
    wait_grants(40);
  endtask

  task automatic test_released();
    logic [31:0] word;
    read_expect(RELEASED_POP, 0, OKAY);
    // A burst of releases on consecutive cycles fills the FIFO and then waits.
    release_burst = 1'b1;
    releases_left = 10;
    cycles(200);
    if (releases_done != 8 || !rel_valid || rel_ready)
      fail($sformatf("released FIFO took %0d of 10 without pops", releases_done));
    read_expect(STATUS, status_word(0, 0, 0, 8), OKAY);
    for (int i = 0; i < 10; i++) begin
      read_value(RELEASED_POP, word);
      if (!word[31] || word[12:0] != expected_released[0] || word[30:13] != 0)
        fail($sformatf("RELEASED_POP gave %08h, expected segment %0d", word, expected_released[0]));
      void'(expected_released.pop_front());
      cycles(12);
    end
    read_expect(RELEASED_POP, 0, OKAY);
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    release_burst = 1'b0;
  endtask

  task automatic test_counters_and_status();
    events_on = 1'b1;
    cycles(3000);
    events_on = 1'b0;
    cycles(4);
    check_counters();
    sweep_busy = 1'b1;
    quiet = 1'b1;
    victims_active = 4'd5;
    cur_epoch = 5'd19;
    for (int i = 0; i < 7; i++)
      hist[32*i +: 32] = $urandom;
    cycles(2);
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    for (int i = 0; i < 16; i++)
      read_expect(HIST0 + 12'(4 * i), {18'd0, hist[14*i +: 14]}, OKAY);
    sweep_busy = 1'b0;
    quiet = 1'b0;
    victims_active = 4'd0;
    cur_epoch = 5'd0;
  endtask

  task automatic test_interrupts();
    logic [31:0] word;
    // The earlier tests released victims, passed FREE_LOW, dropped notices and read.
    read_expect(IRQ_STATUS, 32'hF, OKAY);
    write_expect(IRQ_STATUS, 32'hF, 4'hF, OKAY);
    read_expect(IRQ_STATUS, 0, OKAY);
    config_write(IRQ_ENABLE, 32'h0, 4'hF);

    // RELEASED
    releases_left = 1;
    cycles(40);
    read_expect(IRQ_STATUS, 32'h1, OKAY);
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    config_write(IRQ_ENABLE, 32'h1, 4'h1);
    axi_cycles(2);
    if (!irq)
      fail("irq low with RELEASED pending and enabled");
    write_expect(IRQ_STATUS, 32'h1, 4'h0, OKAY);
    read_expect(IRQ_STATUS, 32'h1, OKAY);
    write_expect(IRQ_STATUS, 32'hE, 4'hF, OKAY);
    read_expect(IRQ_STATUS, 32'h1, OKAY);
    write_expect(IRQ_STATUS, 32'h1, 4'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    axi_cycles(2);
    if (irq)
      fail("irq high after W1C");
    read_value(RELEASED_POP, word);

    // NOTICE_ERROR
    drop_loc = 32'h8765_4321;
    drop_slot = 14'd12345;
    ev_notice_drop = 1'b1;
    cycles(1);
    ev_notice_drop = 1'b0;
    drop_loc = $urandom;
    drop_slot = 14'($urandom);
    event_count[1]++;
    cycles(6);
    read_expect(IRQ_STATUS, 32'h4, OKAY);
    read_expect(NOTICE_INFO, {1'b1, 14'd0, 1'b0, 2'd0, 14'd12345}, OKAY);
    read_expect(NOTICE_LOC, 32'h8765_4321, OKAY);
    write_expect(IRQ_STATUS, 32'h4, 4'hF, OKAY);

    // CMD_DONE on READ and on the end of INIT
    command(OP_READ, 13'd77, OKAY);
    wait_commands_drained(200);
    read_expect(IRQ_STATUS, 32'h8, OKAY);
    write_expect(IRQ_STATUS, 32'h8, 4'hF, OKAY);
    command(OP_INIT, 13'd0, OKAY);
    cycles(3);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    wait_commands_drained(200);
    read_expect(IRQ_STATUS, 32'h8, OKAY);
    write_expect(IRQ_STATUS, 32'h8, 4'hF, OKAY);

    // FREE_LOW: set when a grant takes the level from FREE_LOW to below it
    config_write(FREE_LOW, 32'd3, 4'h1);
    config_write(IRQ_ENABLE, 32'h2, 4'h1);
    for (int i = 0; i < 4; i++)
      free_push(13'(200 + i), OKAY);
    free_req_cold = 1'b1;
    cycles(6);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    free_req_cold = 1'b1;
    cycles(6);
    read_expect(IRQ_STATUS, 32'h2, OKAY);
    if (!irq)
      fail("irq low with FREE_LOW pending and enabled");
    write_expect(IRQ_STATUS, 32'h2, 4'hF, OKAY);
    free_req_cold = 1'b1;
    cycles(6);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    free_req_hot = 1'b1;
    cycles(6);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
    if (expected_free.size() != 0)
      fail("FREE_LOW test left segments");
    config_write(IRQ_ENABLE, 32'hF, 4'h1);

    // An event that reaches IRQ_STATUS at the clearing edge stays set.
    ev_notice_drop = 1'b1;
    event_count[1]++;
    cycles(1);
    ev_notice_drop = 1'b0;
    cycles(6);
    fork
      write_expect(IRQ_STATUS, 32'h4, 4'hF, OKAY);
      begin
        do
          cycles(1);
        while (!(dut.wr_pending && dut.wr_core && !dut.wr_acted && !axi_edge));
        ev_notice_drop = 1'b1;
        event_count[1]++;
        cycles(1);
        ev_notice_drop = 1'b0;
      end
    join
    read_expect(IRQ_STATUS, 32'h4, OKAY);
    write_expect(IRQ_STATUS, 32'hF, 4'hF, OKAY);
    read_expect(IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Write and read traffic with every transfer order and random ready on B and R.
  task automatic test_random_traffic();
    ready_percent = 40;
    for (int k = 0; k < 200; k++) begin
      int choice;
      logic [11:0] address;
      logic [31:0] word;
      int pick;
      choice = $urandom_range(5);
      pick = $urandom_range(shadow.num() - 1);
      foreach (shadow[a]) begin
        if (pick == 0)
          address = a;
        pick--;
      end
      case (choice)
        0, 1: config_write(address, $urandom, 4'($urandom));
        2: read_expect(address, shadow[address], OKAY);
        3: read_expect(ID, 32'h5C5C_0001, OKAY);
        4: read_expect(12'h0C8, 0, SLVERR);
        default: write_expect(12'h0C8, $urandom, 4'hF, SLVERR);
      endcase
    end
    ready_percent = 100;
    check_config_reads();
  endtask

  // Writes and reads at the same time, on registers that the other side does not touch.
  task automatic test_concurrent();
    ready_percent = 60;
    fork
      for (int k = 0; k < 60; k++) begin
        case ($urandom_range(3))
          0: config_write(DATA_BASE, $urandom, 4'($urandom));
          1: config_write(RMAP_BASE, $urandom, 4'hF);
          2: write_expect(12'h0CC, $urandom, 4'hF, SLVERR);
          default: command(OP_OPEN, 13'($urandom), OKAY);
        endcase
      end
      for (int k = 0; k < 80; k++) begin
        case ($urandom_range(3))
          0: read_expect(ID, 32'h5C5C_0001, OKAY);
          1: read_expect(COLD_AGE, shadow[COLD_AGE], OKAY);
          2: read_expect(HIST0 + 12'h8, {18'd0, hist[14*2 +: 14]}, OKAY);
          default: read_expect(12'h0D0, 0, SLVERR);
        endcase
      end
    join
    ready_percent = 100;
    wait_commands_drained(400);
    check_config_reads();
  endtask

  // Resets in the middle of writes and reads, then an access in the first cycle.
  task automatic test_reset_mid_traffic();
    logic [31:0] word;
    logic [1:0]  resp;
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          config_write(DATA_BASE, 32'hA5A5_0000 + k, 4'hF);
        end
        begin
          cycles(k);
          rst_n = 1'b0;
        end
      join_any
      disable fork;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      cycles(8);
      rst_n = 1'b1;
      // The master offers a read while the block leaves reset; it must be taken only
      // once the handshake outputs come up.
      s_axil_araddr = ID;
      s_axil_arvalid = 1'b1;
      while (rst || rst_axi) begin
        if (s_axil_arready)
          fail("arready during reset");
        @(posedge clk);
      end
      do
        @(posedge clk_axi);
      while (!s_axil_arready);
      #SKEW;
      s_axil_arvalid = 1'b0;
      do
        @(posedge clk_axi);
      while (!(s_axil_rvalid && s_axil_rready));
      if (s_axil_rdata != 32'h5C5C_0001 || s_axil_rresp != OKAY)
        fail("first read after reset");
      #SKEW;
      expected_cmds.delete();
      expected_free.delete();
      expected_released.delete();
      for (int i = 0; i < 8; i++)
        event_count[i] = 0;
      shadow_reset();
      check_config_reads();
      read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    end

    // A reset with a command queued and segments held clears both.
    cmd_hold = 1'b1;
    command(OP_OPEN, 13'd5, OKAY);
    free_push(13'd6, OKAY);
    reset_block(8);
    cmd_hold = 1'b0;
    cycles(20);
    if (commands_taken != 0)
      fail("command survived the reset");
    read_expect(STATUS, status_word(0, 0, 0, 0), OKAY);
    check_counters();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    shadow_reset();
    reset_block(8);
    test_reset_values();
    test_config_strobes();
    test_slverr();
    test_command_queue();
    commands_taken = 0;
    test_free_fifo();
    test_released();
    test_counters_and_status();
    test_interrupts();
    test_random_traffic();
    test_concurrent();
    commands_taken = 0;
    test_reset_mid_traffic();
    check_known("at the end");
    if (copy_changes == 0)
      fail("the configuration copies never changed");
    $display("FIGURE regfile_cycles %0d", cycle);
    $display("FIGURE copy_changes %0d", copy_changes);
    $display("FIGURE responses_timed %0d", responses_timed);
    if (responses_timed == 0)
      fail("no response was timed");
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $error("sc_regfile_1100 failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
