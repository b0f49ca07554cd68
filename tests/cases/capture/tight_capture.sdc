# Capture constraints that no layout of the block meets: 9 ns of setup uncertainty leaves
# 1 ns of the 10 ns period, and the hold margin is 300 ps.
source [file join $::env(FLOW_DIR) tunja_sc.sdc]
set_clock_uncertainty -setup 9000 [all_clocks]
set_clock_uncertainty -hold 300 [all_clocks]
