source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(ECO_OUT)/1_eco_place.odb
read_timing
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M4-M7

# TOUCHED NETS
# New nets and released nets whose pins changed lose their wires and are routed anew;
# every other wire stays.
set touched [split [string trim [read [open $::env(ECO_OUT)/touched_nets.txt]]] \n]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Repair may change only the new cells and the touched nets.
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    lappend new_cells [$inst getName]
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_cells]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $touched]
puts "eco: [llength $new_cells] new cells and [llength $touched] nets open to repair"

# GLOBAL ROUTE AND REPAIR
global_route -guide_file $::env(ECO_OUT)/2_eco_route.guide \
  -congestion_report_file $::env(ECO_OUT)/2_eco_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -guide_file $::env(ECO_OUT)/2_eco_route.guide
estimate_parasitics -global_routing
report_corners
report_clock_skew

# DETAILED ROUTE
# Sound wires of the released nets are loaded and stay, though the router may shift them
# to make way.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(ECO_OUT)/2_eco_route_drc.rpt -verbose 1
set markers [llength [regexp -all -inline {violation type} [read [open $::env(ECO_OUT)/2_eco_route_drc.rpt]]]]
puts "detailed route: $markers markers"
if {$markers} {
  error "the router left $markers markers"
}

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
check_placement -verbose
write_db $::env(ECO_OUT)/2_eco_route.odb
write_def $::env(ECO_OUT)/2_eco_route.def
