# Run by check_clock_tree.py in the timer, one corner and one mode a session.
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# PARASITICS
# A flat layout's SPEF may name its divider '|', since a slash is part of the names.
set spef $::env(CLOCK_SPEF)
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider ne "/"} {
  sta::set_path_divider $divider
}
read_spef $spef
if {$divider ne "/"} {
  sta::set_path_divider /
}

# CONSTRAINTS
set sdc_mode $::env(CLOCK_MODE)
set clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Flops by clock, then the SRAM clock pins. Clock gates and the divider, which
# starts clk_axi, are no sinks of the tree.
set out [open $::env(CLOCK_OUT) w]
puts $out "kind,clock,pin,early,late,slew"
proc row {kind clock pin} {
  global out
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  puts $out "$kind,$clock,[get_full_name $pin],$early,$late,$slew"
}

# The divider's flop drives the source of clk_axi through its clock buffer, and repair
# may have put more buffers between them.
proc sources_of {clock} {
  set found {}
  foreach source [get_property $clock sources] {
    lappend found [get_full_name $source]
  }
  return $found
}

set generators {}
foreach clock [all_clocks] {
  foreach name [sources_of $clock] {
    if {[llength [get_ports -quiet $name]]} continue
    set cell [get_cells -of_objects [get_pins $name]]
    for {set depth 0} {$depth < 16} {incr depth} {
      set drivers {}
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {[llength $net]} {
          lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
      }
      if {[llength $drivers] != 1} break
      set cell [get_cells -of_objects [lindex $drivers 0]]
      set master [get_property $cell ref_name]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        lappend generators [get_full_name $cell]
        break
      }
    }
  }
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    if {[string match fakeram* $master]} {
      row sram $name $pin
    } elseif {[get_full_name $cell] in $generators} {
      row generator $name $pin
    } else {
      row flop $name $pin
    }
  }
}

# TREE PINS
# Every pin from each clock's source through buffers, inverters, gates and the clock
# select, down to the sinks.
set tree_cells {BUF* INV* ICG* AO22*}
set pending {}
foreach clock [all_clocks] {
  foreach name [sources_of $clock] {
    if {[llength [get_ports -quiet $name]]} {
      lappend pending [get_nets $name]
    } else {
      lappend pending [get_nets -of_objects [get_pins $name]]
    }
  }
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    row tree - $pin
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set passes 0
    foreach pattern $tree_cells {
      if {[string match $pattern $master]} {
        set passes 1
      }
    }
    if {!$passes} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} {
        lappend pending $next
      }
    }
  }
}
close $out
