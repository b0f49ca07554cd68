# Run by check_capture.py in the timer, one corner a session.
foreach lef $::env(CAPTURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
read_def $::env(CAPTURE_DEF)

# PARASITICS
# A flat layout's SPEF may name its divider '|', since a slash is part of the names.
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef $spef
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
}
read_parasitics $::env(CAPTURE_SPEF)

# CONSTRAINTS
set sdc_mode capture
set clock_tree_built 1
source $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1

# The port budgets take their reference register from the arrivals on the parasitics,
# so these are read before the constraints, and again after them, as the sign-off does.
read_parasitics $::env(CAPTURE_SPEF)

# CLOCKED REGISTERS
# Every register must take a clock in capture, the clk_axi branch through the mux.
set registers [llength [all_registers -edge_triggered]]
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock [get_full_name $clock] -edge_triggered]]
  puts "CAPTURE clock [get_full_name $clock] [get_property $clock period]"
}
puts "CAPTURE registers $registers clocked $clocked"

# SLACK
# The endpoints of each check, then every violating path with its clock pins, so that
# the caller can group them by unit and branch.
proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      return $pin
    }
  }
  return {}
}

proc clock_gate_of {pin} {
  if {![llength $pin]} {
    return -
  }
  # The last clock gate or mux ahead of a register clock pin, found through buffers.
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 32 && [llength $net]} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return [get_full_name $net]
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return "[get_full_name $cell] ($master)"
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -quiet -of_objects [lindex $input 0]]
  }
  return "?"
}

foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  puts "CAPTURE $check wns [sta::time_sta_ui $wns] tns [sta::time_sta_ui $tns]"
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
  puts "CAPTURE $check violations [llength $ends]"
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    set finish_cell [get_cells -quiet -of_objects $finish]
    set start_gate -
    set finish_gate -
    if {[llength $start_cell]} {
      set start_gate [clock_gate_of [clock_pin_of $start_cell]]
    }
    if {[llength $finish_cell]} {
      set finish_gate [clock_gate_of [clock_pin_of $finish_cell]]
    }
    puts "CAPTURE path $check [get_property $end slack] [get_full_name $start] [get_full_name $finish] | $start_gate | $finish_gate"
  }
}

# CAPTURE PATHS
# The checks above include the scan inputs, which shift mode times already and which
# scan_en low does not disable in the cell models' checks. The worst paths into the
# other data pins are the ones that a capture exercises.
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {![regexp {/(SI|SE)$} [get_full_name $pin]]} {
    lappend data_pins $pin
  }
}
puts "CAPTURE data pins [llength $data_pins]"
foreach {check delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -to $data_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts "CAPTURE data $check [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}

# BRANCHES
# Registers behind the clk_axi mux, found through the clock network. In capture both
# branches take clk, so the paths between them are timed as one clock for the first time.
set pending [list [get_nets -of_objects [get_pins u_clocks.u_axi_mux.u_cell/Y]]]
set seen {}
set axi_registers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend pending $next
        }
      }
    } elseif {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      lappend axi_registers $cell
    }
  }
}
set core_registers {}
set axi_names [lmap cell $axi_registers {get_full_name $cell}]
foreach cell [all_registers -edge_triggered] {
  if {[get_full_name $cell] ni $axi_names} {
    lappend core_registers $cell
  }
}
puts "CAPTURE branch registers clk_axi [llength $axi_registers] clk [llength $core_registers]"
set axi_pins {}
set core_pins {}
foreach pin $data_pins {
  if {[get_full_name [get_cells -of_objects $pin]] in $axi_names} {
    lappend axi_pins $pin
  } else {
    lappend core_pins $pin
  }
}
foreach {label from to} [list clk_axi-clk $axi_registers $core_pins clk-clk_axi $core_registers $axi_pins] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts "CAPTURE branch $label $check [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    } else {
      puts "CAPTURE branch $label $check none"
    }
  }
}

# WORST PATHS
puts "CAPTURE report begin"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to $data_pins -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "CAPTURE report end"
puts "CAPTURE done"
