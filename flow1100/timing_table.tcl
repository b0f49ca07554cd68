source $::env(FLOW_DIR)/corners.tcl
set stage $::env(TABLE_STAGE)
set report $::env(TABLE_REPORT)

# TREE
# A placed stage gets the flow's clock tree, with no timing repair, so that skew and the
# clock_axi branch's late launch are in the table.
if {$stage eq "4_place"} {
  read_stage 4_place 0
  set_routing_layers -signal $signal_layers -clock M4-M7
  set_wire_rc -clock -layer M5
  unset_dont_use {ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_SL}
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -max_slew 75 -max_skew 40
  set_propagated_clock [all_clocks]
  read_timing 1
} else {
  read_stage $stage
}
estimate_parasitics -placement

# FAILING ENDPOINTS
# One path an endpoint at the slow corner, every endpoint under zero.
report_checks -corner slow -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack -format full_clock -digits 2 > $report
report_worst_slack -max -digits 2 >> $report
set out [open $report a]
puts $out "end of report"
close $out
report_tns -max
