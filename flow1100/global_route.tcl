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
repair_timing -hold -hold_margin 12

# LAST HOLD MISSES
# Hold repair leaves a few ends that it would mend only with setup slack taken elsewhere,
# such as SRAM data inputs behind a late macro clock leaf. Each such end gets buffers of
# its own ahead of its pin, one a round, while its own setup slack allows.
set hold_target 15
set setup_reserve 60
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -global_routing
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set padded 0
  foreach end [lsort -unique $ends] {
    set pin [get_pins $end]
    if {[get_property $pin slack_max] < $setup_reserve} {
      puts "hold pad: $end keeps its miss, setup slack [get_property $pin slack_max]"
      continue
    }
    # Beside its pin, so that the long wire stays ahead of the new buffer
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_pad -net_name hold_pad \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr padded
  }
  puts "hold pad round $round: [llength [lsort -unique $ends]] ends under $hold_target ps, $padded buffers"
  if {!$padded} break
}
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
