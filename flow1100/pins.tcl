set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set_pin_length -hor_length $pin_depth -ver_length $pin_depth

proc ports_like {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $found
}

proc track_of {layer along} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {$direction eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set target [ord::microns_to_dbu $along]
  set best [lindex $origins 0]
  foreach origin $origins {
    if {abs($origin - $target) < abs($best - $target)} {
      set best $origin
    }
  }
  ord::dbu_to_microns $best
}

# Spreads ports evenly over one stretch of an edge, taking the layers in turn.
proc spread_pins {ports edge from to layers} {
  global die_x0 die_y0 die_x1 die_y1
  set count [llength $ports]
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [track_of $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      south { set location [list $along $die_y0] }
      north { set location [list $along $die_y1] }
      west { set location [list $die_x0 $along] }
      east { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# SOUTH: DRAM
# Read and write data alternate bit by bit under the two packers; requests and the
# write controls lie west of them, under the extractor and the read port.
set data {}
foreach read [ports_like dram_rd_rsp_data*] write [ports_like dram_wr_req_data*] {
  lappend data $read $write
}
spread_pins $data south $packers_x0 [expr {$core_x1 - 1}] $south_pin_layer
set controls [ports_like dram_rd_req_* dram_rd_rsp_valid dram_wr_req_valid dram_wr_req_ready dram_wr_req_addr* dram_wr_req_strb*]
spread_pins $controls south [expr {$core_x0 + 1}] [expr {$packers_x0 - 1}] $south_pin_layer

# WEST: TRANSLATION SIDE
# CAS beside the swap tracker in the lower half, notices above towards the banks.
set middle [expr {($core_y0 + $core_y1) / 2}]
spread_pins [ports_like cas_*] west [expr {$core_y0 + $copy_h + $edge_clearance}] $middle $west_pin_layers
spread_pins [ports_like ntc_*] west $middle [expr {$core_y1 - 1}] $west_pin_layers

# NORTH: AXI4-LITE, RESET AND CLOCK
spread_pins [ports_like s_axil_* irq clk_axi_phase rst_n] north [expr {$strips_east + 1}] [expr {$core_x1 - 1}] $north_pin_layer
place_pin -pin_name clk -layer $clock_pin_layer -location [list [track_of $clock_pin_layer $clock_channel_x] $die_y1] -force_to_die_boundary

# EAST: SCAN
spread_pins [ports_like scan_*] east [expr {$core_y0 + $copy_h + $edge_clearance}] $middle $east_pin_layers
