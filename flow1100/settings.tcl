# FLOORPLAN
set core_utilization 0.52

# The outline is fixed at RTL freeze (commit ee382a7): 52% of its netlist's 41,013 um2,
# square, in whole sites and rows.
set core_sites 5201
set core_rows 1041
set core_margin 2.16
set west_band 35.0
set bitmap_channel 20.0
set bitmap_gap 1.08
set strip_channel 24.0
set chunk_channel 20.0
set copy_channel 20.0
set edge_clearance 14.0
set macro_halo 2.0
set mouth_depth 10.0
set mouth_density 30
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# PINS
set pin_depth 0.4
set south_pin_layer M5
set north_pin_layer M5
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set clock_pin_layer M7

# POWER GRID
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.5 21.6 6.0}
set m8_strap {1.6 2.0 21.6 4.0}
set m9_strap {1.6 2.0 21.6 8.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# PLACEMENT
set place_density 0.62
set scan_chains 16

# The divider sources clk_axi at the root of the tree, about 230 ps ahead of the other
# registers. It stays a plain flop, so that scan_en reaches no register clocked that far
# from the mean. scan_mode gives clk_axi's branch clk in test, so no pattern needs it.
set unscanned_flops {u_clocks.divider*}
set signal_layers M2-M7
set clock_root_cells {u_clocks.u_gate_*.u_cell u_clocks.u_divider_buf.u_cell u_clocks.u_axi_mux.u_* u_clocks.divider*}

# The registers clocked by clk ahead of the unit gates share the root net with the gates, and
# the tree builder balances that net to its farthest sink. clk_axi_phase drives a port on
# the north edge and was placed there, which put every unit gate about 60 ps deeper, so it
# takes the next place after the root cells.
set clock_root_registers {u_clocks.clk_axi_phase*}
