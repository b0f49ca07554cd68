source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
read_stage 3_global_place
set_routing_layers -signal $signal_layers

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
check_macros
check_supplies
report_worst_slack -max
report_tns
write_stage 4_place
write_verilog $::env(FLOW_OUT)/4_place.v
