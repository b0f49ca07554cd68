source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_stage 4_place 0
set_routing_layers -signal $signal_layers -clock M4-M7

# CLOCK TREE
# Clock wires are estimated on M5, the layer that carries them, in place of the
# platform's mean of all layers, which is nearly three times as resistive. The tree is
# built of SLVT buffers to keep insertion under its limit, and it may size the clock
# gates, which synthesis leaves at their smallest. The SRAM clock pins stay on their
# unit's branch: this tree builder balances them with the branch's flops and gives them
# no tree of their own.
set_wire_rc -clock -layer M5
unset_dont_use {ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_SL}
# UNIT CLOCK GATES
# Each unit gate drives the root of its unit's tree, and the RTL's x1 RVT cell was the
# slowest stage on the latest branches; an x3 SLVT cell of the same function takes its
# place before the tree is built.
set unit_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [string match {u_clocks.u_gate_*} [$inst getName]]} {
    $inst swapMaster $unit_gate
    incr swapped
  }
}
puts "unit clock gates sized up: $swapped"
detailed_placement

# The x4 buffers were the slowest stages at the leaves and in the trunks of the latest
# branches, so the tree takes x6 and larger.
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_slew 75 -max_skew 40
set_dont_use {ICG*}

# POST-TREE CONSTRAINTS
# The port budgets now take their reference pins from the built tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_timing 1
report_clock_skew
report_clock_min_period

# TIMING REPAIR
# Hold is repaired at both corners with a margin for the extracted wires of sign-off. The
# trial at 909 ps kept only 3.2 ps at FF after routing with 5 ps here, so the grade plans 12.
set hold_margin 12
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
check_macros
check_thresholds
global_connect
check_supplies 1
report_clock_skew
report_corners
write_stage 5_clock_tree
