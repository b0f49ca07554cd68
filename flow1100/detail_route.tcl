source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_stage 6_global_route
set_routing_layers -signal $signal_layers -clock M4-M7

# DETAILED ROUTE
# Signals stay on M2 to M7: M8 and M9 carry only the supply mesh.
read_guides $::env(FLOW_OUT)/6_global_route.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(FLOW_OUT)/7_route_drc.rpt -verbose 1

# ANTENNAS
# The kit's LEF states no antenna rules, so the check is run for its record only.
check_antennas -report_file $::env(FLOW_OUT)/7_antenna.rpt

# CHECKS
set markers [llength [regexp -all -inline {violation type} [read [open $::env(FLOW_OUT)/7_route_drc.rpt]]]]
puts "detailed route: $markers markers"
if {$markers} {
  error "the router left $markers markers"
}
write_stage 7_route
