# Each check stops the stage with an error, so make fails on it.

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is turned [$inst getOrient]; its pins must face west (R0) or east (MY)"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 18} {
    error "[llength $macros] macros, not 18"
  }
}

# Before detailed placement the cells stand off their rails, so only the grid is held.
proc check_supplies {{cells_legal 0}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$cells_legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  if {[string trim $report] ne ""} {
    puts $report
    error "the constraints leave endpoints or clocks open"
  }
}

# SLVT cells may make up at most this share of the standard cells.
proc check_thresholds {{most 0.28}} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    switch -glob -- $master {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
    }
  }
  set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  set share [expr {double([dict get $counts SLVT]) / $total}]
  puts [format "thresholds: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [expr {100 * $share}]]
  if {$share > $most} {
    error [format "SLVT cells are %.1f%% of the cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $most}]]
  }
}
