// Clock root of the cleaner: divider, scan clock select, unit clock gates and resets.
module sc_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic en_rank,
  input  logic en_vict,
  input  logic en_extr,
  input  logic en_hot,
  input  logic en_cold,
  input  logic en_swap,
  input  logic en_wr,
  input  logic en_regs,
  input  logic axi_open,
  output logic clk_core,
  output logic clk_rank,
  output logic clk_vict,
  output logic clk_extr,
  output logic clk_hot,
  output logic clk_cold,
  output logic clk_swap,
  output logic clk_wr,
  output logic clk_axi,
  output logic clk_regs,
  output logic clk_config,
  output logic rst,
  output logic rst_axi,
  output logic axi_edge,
  output logic quiet,
  output logic clk_axi_phase
);

  import sc_pkg::QUIET_CYCLES;

  logic        divider;
  logic        divider_next;
  logic        divider_clk;
  logic [1:0]  axi_edges;
  logic        rst_held;
  logic        rst_released;
  logic [1:0]  axi_edges_next;
  logic [10:0] quiet_count;
  logic        quiet_last;

  // PORT RESET REGISTER
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // DIVIDER
  // At reset entry the divider runs until the AXI4-Lite port register has closed and the
  // clk_axi registers have taken rst_axi at one edge, then stops high from the fourth edge
  // that samples rst_n low. The stop waits for the port register itself, so that from any
  // power-up state the port is closed before the divider stops. The set at the second edge
  // after rst falls restarts it. The stop and the set only ever keep the divider high, so
  // axi_edge still predicts every rise.
  //
  // An unknown condition takes the stop, so RTL simulation from X has the divider high from
  // the first edge. The cell models of a netlist do not resolve it, and there the divider is
  // unknown until the set.
  always_ff @(posedge clk) begin
    rst_held <= rst;
    rst_released <= rst_held;
  end

  always_comb begin
    if (!rst || !rst_released || axi_open)
      divider_next = (rst_released && !rst_held) || !divider;
    else
      divider_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    divider <= divider_next;
  end

  // axi_edge is the complement of the divider's next state.
  always_ff @(posedge clk) begin
    axi_edge <= !divider_next;
  end

  always_ff @(posedge clk) begin
    clk_axi_phase <= axi_edge;
  end

  sc_clock_buf u_divider_buf (
    .clk_in  (divider),
    .clk_out (divider_clk)
  );

  sc_clock_mux u_axi_mux (
    .clk_func    (divider_clk),
    .clk_test    (clk),
    .select_test (scan_mode),
    .clk_out     (clk_axi)
  );

  // CLK_AXI RESET STRETCH
  // rst_axi changes only at clk edges that are no clk_axi edges, so clk_axi registers
  // never sample it as it changes, in simulation or in silicon. It rises only after rst,
  // so the first clk_axi edge that samples rst_n low is an ordinary edge of the clk_axi
  // domain, at which the AXI port closes. It is held over the first two clk_axi edges
  // after the divider restarts.
  always_comb begin
    axi_edges_next = axi_edges;
    if (rst)
      axi_edges_next = 2'd0;
    else if (axi_edge && axi_edges != 2'd2)
      axi_edges_next = axi_edges + 2'd1;
  end

  always_ff @(posedge clk) begin
    axi_edges <= axi_edges_next;
  end

  // From the second cycle of a reset on, rst_axi is already high, so rst_held only gives it a
  // known value in a power-up reset.
  always_ff @(posedge clk) begin
    if (!axi_edge || rst_held)
      rst_axi <= axi_edges_next != 2'd2;
  end

  // QUIET WINDOW
  assign quiet_last = quiet_count == 11'(QUIET_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst || !quiet)
      quiet_count <= '0;
    else
      quiet_count <= quiet_count + 11'd1;
  end

  always_ff @(posedge clk) begin
    quiet <= !rst_n || (quiet && !(quiet_last && !rst));
  end

  // UNIT CLOCK GATES
  // The notice path and the utilization banks sit behind an always-enabled gate of the
  // same cell, so every branch has the same depth from the root.
  sc_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  sc_clock_gate u_gate_rank (
    .clk         (clk),
    .enable      (en_rank || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_rank)
  );

  sc_clock_gate u_gate_vict (
    .clk         (clk),
    .enable      (en_vict || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_vict)
  );

  sc_clock_gate u_gate_extr (
    .clk         (clk),
    .enable      (en_extr || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_extr)
  );

  sc_clock_gate u_gate_hot (
    .clk         (clk),
    .enable      (en_hot || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_hot)
  );

  sc_clock_gate u_gate_cold (
    .clk         (clk),
    .enable      (en_cold || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_cold)
  );

  sc_clock_gate u_gate_swap (
    .clk         (clk),
    .enable      (en_swap || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_swap)
  );

  sc_clock_gate u_gate_wr (
    .clk         (clk),
    .enable      (en_wr || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_wr)
  );

  sc_clock_gate u_gate_regs (
    .clk         (clk_axi),
    .enable      (en_regs || rst_axi),
    .test_enable (scan_en),
    .gated_clk   (clk_regs)
  );

  // Unlike the other gates, this one does not open on rst. The clk copies of the
  // configuration registers must tick only at the clk_axi edges at which clk_regs ticks.
  sc_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (axi_edge && (en_regs || rst_axi)),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

endmodule
