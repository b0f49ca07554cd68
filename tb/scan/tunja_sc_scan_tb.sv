// Scan shift of the layout netlist from an unknown start, one line of scan_out a cycle.
`timescale 1ns/1ps
module tunja_sc_scan_tb;

  localparam int CHAINS = 16;
  localparam int MOST_CYCLES = 65536;
  localparam real HALF_PERIOD = 5.0;  // 100 MHz shift clock

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] patterns [MOST_CYCLES];
  string             pattern_file;
  int                cycles;

  // Functional inputs rest at 0, outputs are left open.
  tunja_sc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .dram_rd_req_ready (1'b0),
    .dram_rd_rsp_valid (1'b0),
    .dram_rd_rsp_data  (512'd0),
    .dram_wr_req_ready (1'b0),
    .cas_req_ready     (1'b0),
    .cas_rsp_valid     (1'b0),
    .cas_rsp_tag       (5'd0),
    .cas_rsp_pass      (1'b0),
    .ntc_valid         (1'b0),
    .ntc_line          (31'd0),
    .ntc_location      (32'd0),
    .ntc_slot          (14'd0),
    .s_axil_awaddr     (12'd0),
    .s_axil_awvalid    (1'b0),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_bready     (1'b0),
    .s_axil_araddr     (12'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_rready     (1'b0),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT
  // scan_mode gives clk_axi's branch the shift clock and scan_en opens every clock gate.
  // The resets are synchronous and must leave the shift path alone, so rst_n is held
  // asserted for the first half of the shift and released for the second.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan shift: +patterns=FILE and +cycles=N are required");
    if (cycles < 1 || cycles > MOST_CYCLES)
      $fatal(1, "scan shift: %0d cycles, at most %0d", cycles, MOST_CYCLES);
    $readmemb(pattern_file, patterns, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = patterns[cycle];
      rst_n = cycle >= cycles / 2;
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
