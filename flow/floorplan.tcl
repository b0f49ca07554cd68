source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(FLOW_NETLIST)
link_design tunja_sc
read_timing

# CORE SIZE
# Cells and macros of the synthesized netlist fill the core to the starting utilization.
# The core is square, in whole sites and rows.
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
set side [expr {sqrt($area / $core_utilization)}]
set sites [expr {int(ceil($side / $site_w))}]
set rows [expr {int(ceil($side * $core_aspect / $site_h))}]
puts [format "floorplan: %.0f um2 of cells and macros, core %.3f x %.3f um" $area [expr {$sites * $site_w}] [expr {$rows * $site_h}]]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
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
