source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(ECO_OUT)/2_eco_route.odb
set step $::env(ECO_HOLD_STEP)
if {$step eq "shift"} {
  set ::sdc_mode shift
  set ::clock_tree_built 1
  source $platform/setRC.tcl
  read_sdc $::env(FLOW_DIR)/tunja_sc.sdc
  set_propagated_clock [all_clocks]
} else {
  read_timing
}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M4-M7

# EXTRACTED TIMING
# The new sinks on released clock leaves make those leaves a few ps later, and released
# registers behind them can miss hold at the fast corner. Those misses show only on the
# extracted wires, so the routed layout is extracted with the platform's rules.
proc extracted_timing {name} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_OUT)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_OUT)/$name.spef
  }
  report_corners
}

# HOLD ENDS
# The ends under the target are listed in each mode by a session of its own, since each
# mode has its own constraints; the pad session takes both lists.
set hold_target 5
if {$step ne "pad"} {
  extracted_timing 3_eco_hold_$step
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 400 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set channel [open $::env(ECO_OUT)/3_eco_hold_$step.txt w]
  puts $channel [join [lsort -unique $ends] \n]
  close $channel
  puts "eco: [llength [lsort -unique $ends]] ends under $hold_target ps in mode $step"
  exit
}

# HOLD PADS
# Each listed end gets a buffer of its own beside its pin while its setup slack allows, as
# the released flow's global-route stage does; the net it hung on is routed again.
extracted_timing 3_eco_hold_before
set setup_reserve 60
set ends {}
foreach mode {func shift} {
  foreach end [split [string trim [read [open $::env(ECO_OUT)/3_eco_hold_$mode.txt]]] \n] {
    if {$end ne ""} {
      lappend ends $end
    }
  }
}
set padded 0
global_route -start_incremental
foreach end [lsort -unique $ends] {
  set pin [get_pins $end]
  if {[get_property $pin slack_max] < $setup_reserve} {
    puts "hold pad: $end keeps its miss, setup slack [get_property $pin slack_max]"
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set wire [[$db_pin getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lassign [$db_pin getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold_pad -net_name eco_hold_pad \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr padded
}
puts "eco: [llength [lsort -unique $ends]] ends under $hold_target ps in either mode, $padded hold pads"
detailed_placement
global_route -end_incremental -guide_file $::env(ECO_OUT)/3_eco_hold.guide

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(ECO_OUT)/3_eco_hold_drc.rpt -verbose 1
set markers [llength [regexp -all -inline {violation type} [read [open $::env(ECO_OUT)/3_eco_hold_drc.rpt]]]]
puts "detailed route: $markers markers"
if {$markers} {
  error "the router left $markers markers"
}

# CHECKS
extracted_timing 3_eco_hold
check_placement -verbose
write_db $::env(ECO_OUT)/3_eco_hold.odb
write_def $::env(ECO_OUT)/3_eco_hold.def
