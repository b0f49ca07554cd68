// Static clock select built from the kit's AND-OR cell.
module sc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The kit has no mux cell, so the select is inverted for the functional leg.
  INVx2_ASAP7_75t_R u_select (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
