set step $::env(HOLD_STEP)

# LIBRARIES
# The ends are listed with the fast corner alone, as sign-off times each corner alone: with
# both corners loaded, output ports read several ps better in hold. The pad session loads
# both corners to keep setup.
if {$step eq "pad"} {
  source $::env(FLOW_DIR)/corners.tcl
  set spef_corners {slow fast}
} else {
  set spef_corners {fast}
  set platform $::env(FLOW_HOME)/platforms/asap7
  set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256}
  source $::env(FLOW_DIR)/settings.tcl
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  define_corners fast
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib.gz
    }
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner fast $platform/lib/NLDM/$macro.lib
  }
}
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(FLOW_OUT)/7_route.odb
set ::clock_tree_built 1
if {$step eq "shift"} {
  set ::sdc_mode shift
} else {
  set ::sdc_mode func
}
source $platform/setRC.tcl
read_sdc $::env(FLOW_DIR)/tunja_sc.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock M4-M7

# EXTRACTED TIMING
# The estimates of global route leave a few ends, port inputs among them, within a few ps
# of a hold miss at the fast corner on the extracted wires. The routed layout is therefore
# extracted with the platform's rules and timed at both corners.
# The extractor takes cut resistances from the technology alone, which has none, so the
# platform's values (setRC.tcl, in ohms) are set on the cut layers first.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extracted_timing {name} {
  global platform spef_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_OUT)/$name.spef
  foreach corner $spef_corners {
    read_spef -corner $corner $::env(FLOW_OUT)/$name.spef
  }
}

# HOLD ENDS
# Each mode has its own constraints, so each lists its ends in a session of its own, and
# the pad session takes both lists. Sign-off read the worst port input about 6 ps worse
# than this extraction does (u_live.port_loc[23]), hence a target of twice that.
set hold_target 12
if {$step ne "pad"} {
  extracted_timing 7_hold_$step
  report_checks -path_delay min -group_path_count 10 -format end
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 400 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set channel [open $::env(FLOW_OUT)/7_hold_$step.txt w]
  puts $channel [join [lsort -unique $ends] \n]
  close $channel
  puts "hold eco: [llength [lsort -unique $ends]] ends under $hold_target ps in mode $step"
  exit
}

# HOLD PADS
# Each listed end gets a buffer beside its pin while its setup slack allows, and only the
# net that it hung on is routed again.
extracted_timing 7_hold_before
report_corners
set setup_reserve 60
set ends {}
foreach mode {func shift} {
  set channel [open $::env(FLOW_OUT)/7_hold_$mode.txt]
  foreach end [split [string trim [read $channel]] \n] {
    if {$end ne ""} {
      lappend ends $end
    }
  }
  close $channel
}
set padded 0
global_route -start_incremental
foreach end [lsort -unique $ends] {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set port [get_ports $end]
    puts "hold pad: output $end keeps its hold slack [get_property $port slack_min], since a pad at a port would move its pin's driver"
    continue
  }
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
puts "hold eco: [llength [lsort -unique $ends]] ends under $hold_target ps in either mode, $padded hold pads"
detailed_placement
global_route -end_incremental -guide_file $::env(FLOW_OUT)/7_hold.guide

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(FLOW_OUT)/7_hold_drc.rpt -verbose 1
set markers [llength [regexp -all -inline {violation type} [read [open $::env(FLOW_OUT)/7_hold_drc.rpt]]]]
puts "detailed route: $markers markers"
if {$markers} {
  error "the router left $markers markers"
}

# CHECKS
extracted_timing 7_hold
report_corners
check_placement -verbose
check_thresholds
write_stage 7_hold
