source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(FLOW_NETLIST)
link_design tunja_sc
read_timing

# CORE SIZE
# The outline is fixed in the settings. Cells and macros of the synthesized netlist must
# fill it to the starting utilization within one point.
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set site_w [ord::dbu_to_microns [$site getWidth]]
set site_h [ord::dbu_to_microns [$site getHeight]]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$area / ($core_sites * $site_w * $core_rows * $site_h)}]
puts [format "floorplan: %.0f um2 of cells and macros, core %.3f x %.3f um, %.1f%% utilization" \
  $area [expr {$core_sites * $site_w}] [expr {$core_rows * $site_h}] [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > 0.01} {
  error "the netlist fills [format %.1f [expr {100 * $utilization}]]% of the frozen core, not $core_utilization"
}
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# MACROS
source $::env(FLOW_DIR)/macros.tcl

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $::env(FLOW_DIR)/pins.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# CHECKS
source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies
write_stage 1_floorplan
