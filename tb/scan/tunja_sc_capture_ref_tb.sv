// Reference for the scan capture: the synthesized netlist, loaded by force and clocked once.
`timescale 1ns/1ps
module tunja_sc_capture_ref_tb;

  localparam int CHAINS = 16;
  localparam int MOST_PATTERNS = 64;
  localparam real HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "capture_dut.svh"
  `include "capture_reference.svh"

  logic [FLOPS-1:0]      states [MOST_PATTERNS];
  logic [INPUT_BITS-1:0] stimulus [MOST_PATTERNS];
  string                 state_file;
  string                 input_file;
  int                    patterns;

  // LOAD AND CAPTURE
  // The state is loaded on one edge with every clock gate open, as the last shift edge
  // leaves it. scan_en then falls while clk is low, so the gates latch their functional
  // enables from that state before the capture edge. scan_en moves 1 ns after the falling
  // edge, as in the layout's testbench. The captured state is read where the first unload
  // edge would take it, after clk has fallen and scan_en has risen.
  initial begin
    if (!$value$plusargs("states=%s", state_file) || !$value$plusargs("inputs=%s", input_file) ||
        !$value$plusargs("patterns=%d", patterns))
      $fatal(1, "scan capture reference: +states, +inputs and +patterns are required");
    if (patterns < 1 || patterns > MOST_PATTERNS)
      $fatal(1, "scan capture reference: %0d patterns, at most %0d", patterns, MOST_PATTERNS);
    $readmemb(state_file, states, 0, patterns - 1);
    $readmemb(input_file, stimulus, 0, patterns - 1);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      loaded = states[pattern];
      scan_en = 1'b1;
      force_state();
      #(HALF_PERIOD) clk = 1'b1;
      #1 release_state();
      #(HALF_PERIOD - 1) clk = 1'b0;
      #1 scan_en = 1'b0;
      inputs = stimulus[pattern];
      #(HALF_PERIOD) clk = 1'b1;
      #1 release_outputs();
      #(HALF_PERIOD - 1) clk = 1'b0;
      #1 scan_en = 1'b1;
      #(HALF_PERIOD - 2) read_state();
      $display("CAPTURED %0d %b", pattern, captured);
      #1;
    end
    $display("CAPTURED DONE %0d", patterns);
    $finish;
  end

endmodule
