source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_stage 5_clock_tree
set_routing_layers -signal $signal_layers -clock M4-M7

# GLOBAL ROUTE
# The route stops with an error on overflow, so no congested design reaches the router.
global_route -guide_file $::env(FLOW_OUT)/6_global_route.guide \
  -congestion_report_file $::env(FLOW_OUT)/6_congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -guide_file $::env(FLOW_OUT)/6_global_route.guide

# CHECKS
estimate_parasitics -global_routing
check_placement -verbose
check_constraints
check_thresholds
global_connect
check_supplies 1
report_clock_skew
report_corners
write_stage 6_global_route
