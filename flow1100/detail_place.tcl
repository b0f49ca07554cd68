source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
read_stage 3_global_place
set_routing_layers -signal $signal_layers

# DETAILED PLACEMENT
# The channel mouths only guide global placement. The legalizer takes the taps that stand
# under them for faults, so they go first.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
check_macros
check_thresholds
check_supplies 1
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
write_stage 4_place
write_verilog $::env(FLOW_OUT)/4_place.v
