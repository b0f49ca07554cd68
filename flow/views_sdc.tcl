source $::env(FLOW_DIR)/common.tcl
set mode $::env(SDC_MODE)
set views $::env(FLOW_OUT)/views

read_db $::env(FLOW_OUT)/8_final.odb
source $platform/setRC.tcl
read_spef $views/tunja_sc_slow.spef

# CONSTRAINTS
# Read as sign-off reads them at the slow corner, drivers included, so that every port
# budget is written with the reference pin that it takes behind the tree.
set sdc_mode $mode
set clock_tree_built 1
read_sdc $::env(FLOW_DIR)/tunja_sc.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_sdc $views/tunja_sc_$mode.sdc
