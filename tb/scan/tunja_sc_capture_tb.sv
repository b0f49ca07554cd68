// Scan capture of the layout netlist: load through every chain, one capture clock, unload.
`timescale 1ns/1ps
module tunja_sc_capture_tb;

  localparam int CHAINS = 16;
  localparam int MOST_CYCLES = 65536;
  localparam int MOST_PATTERNS = 64;
  localparam real HALF_PERIOD = 5.0;  // 100 MHz shift and capture clock

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "capture_dut.svh"

  logic [CHAINS-1:0]     load [MOST_CYCLES];
  logic [INPUT_BITS-1:0] stimulus [MOST_PATTERNS];
  string                 load_file;
  string                 input_file;
  int                    patterns;
  int                    length;
  int                    cycle;

  // SHIFT AND CAPTURE
  // Pattern k is shifted in during block k, while the captures of pattern k-1 come out.
  // The capture cycle drops scan_en while clk is low, so every clock gate latches its
  // functional enable before the edge. scan_en moves 1 ns after the falling edge, because
  // a gate whose enable is unknown leaves its clock unknown until that edge, and a scan
  // input that changes with it would make the cell models' flops unknown. scan_mode stays
  // high throughout.
  initial begin
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("inputs=%s", input_file) ||
        !$value$plusargs("patterns=%d", patterns) || !$value$plusargs("length=%d", length))
      $fatal(1, "scan capture: +load, +inputs, +patterns and +length are required");
    if (patterns < 1 || patterns > MOST_PATTERNS || (patterns + 1) * length > MOST_CYCLES)
      $fatal(1, "scan capture: %0d patterns of %0d cycles do not fit", patterns, length);
    $readmemb(load_file, load, 0, (patterns + 1) * length - 1);
    $readmemb(input_file, stimulus, 0, patterns - 1);
    inputs = '0;

    cycle = 0;
    for (int block = 0; block <= patterns; block++) begin
      for (int shift = 0; shift < length; shift++) begin
        $display("UNLOAD %0d %b", cycle, scan_out);
        scan_in = load[cycle];
        #(HALF_PERIOD) clk = 1'b1;
        #(HALF_PERIOD) clk = 1'b0;
        cycle++;
      end
      if (block < patterns) begin
        #1 scan_en = 1'b0;
        inputs = stimulus[block];
        #(HALF_PERIOD) clk = 1'b1;
        #(HALF_PERIOD) clk = 1'b0;
        #1 scan_en = 1'b1;
      end
    end
    $display("UNLOAD DONE %0d", cycle);
    $finish;
  end

endmodule
