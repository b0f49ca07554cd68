source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
read_stage 2_scan_swap
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# CLOCK ROOT
# The divider, the clk_axi select and the unit gates stand together at the die centre, in
# the western strip channel, so that every branch starts from one point. The root
# registers take the places after them, so that the root cells keep theirs.
set die [$block getDieArea]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
set western_bank [lindex [macro_instances fakeram7_2048x39 u_live.u_util*.u_macro] 0]
set root_x [expr {[[$western_bank getBBox] xMax] + [ord::microns_to_dbu [expr {$strip_channel / 2}]]}]
set root {}
foreach inst [$block getInsts] {
  foreach pattern $clock_root_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend root $inst
      break
    }
  }
}
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_y [expr {$root_y - ($root_y % $row_h)}]
set column [ord::microns_to_dbu 4.0]
set root [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root]
set root_count [llength $root]
foreach inst [$block getInsts] {
  foreach pattern $clock_root_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend root $inst
      break
    }
  }
}
set index 0
foreach inst $root {
  set x [expr {$root_x + (($index % 2) * 2 - 1) * $column}]
  set x [expr {$x - ($x % $site_w)}]
  set y [expr {$row_y + ($index / 2 - $root_count / 4) * $row_h}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "clock root: [llength $root] cells at ([ord::dbu_to_microns $root_x], [ord::dbu_to_microns $root_y])"

# PORT BUFFERS
# Every port that switches gets a buffer. scan_mode is under case analysis, which
# buffer_ports passes over, so it gets its own.
buffer_ports
insert_buffer -net scan_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Timing-driven placement would fold the port buffers into its own repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers: $port_buffers"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# REPAIR
# Slew, load and fanout, which also builds the scan_en buffer tree.
estimate_parasitics -placement
repair_design

# CHECKS
check_constraints
check_macros
check_thresholds
global_connect
check_supplies
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
write_stage 3_global_place
write_verilog $::env(FLOW_OUT)/3_global_place.v
