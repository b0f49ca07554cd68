source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(ECO_START)/8_final.odb
read_timing
set block [ord::get_db_block]
set db [ord::get_db]

# Names from the netlist come without the escapes that the database keeps on brackets.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc nearest {x y candidates} {
  set best ""
  set best_distance 0
  foreach item $candidates {
    lassign [[lindex $item 0] getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# RELEASED CELLS STAY
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set released_places [dict create]
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
  dict set released_places [$inst getName] [$inst getLocation]
}
set released_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set released_pins [$net getName] [net_pins $net]
}

# NETLIST CHANGE
# eco_nets, eco_cells, eco_connect and eco_removed come from the netlist comparison.
source $::env(ECO_OUT)/change.tcl

foreach name $eco_nets {
  odb::dbNet_create $block [escaped $name]
}
foreach cell $eco_cells {
  lassign $cell name master
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    error "eco: no master $master"
  }
  if {[odb::dbInst_create $block $found [escaped $name]] eq "NULL"} {
    error "eco: instance $name exists already"
  }
}
foreach connection $eco_connect {
  lassign $connection name pin net_name
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [eco_net $net_name]
  }
}
foreach name $eco_removed {
  set inst [eco_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed] removed, [llength $eco_connect] pins connected"

# SCAN FLOPS
# New registers take the scan twin of their size and threshold, as in the released flow.
set scan_en_loads {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isFixed]} {
    lappend scan_en_loads [list $inst [[$inst findITerm SE] getNet]]
  }
}
set new_flops {}
foreach cell $eco_cells {
  set inst [eco_inst [lindex $cell 0]]
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  lappend new_flops $scan
}
puts "eco: [llength $new_flops] new scan flops"

# FIRST PLACES
# Each new cell starts at the mean of the placed cells that it connects to; cells that
# touch only new cells follow in later rounds.
set unplaced {}
foreach cell $eco_cells {
  lappend unplaced [eco_inst [lindex $cell 0]]
}
for {set round 0} {$round < 8 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$peer getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
    } else {
      lappend placed_now [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  foreach item $placed_now {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to no placed cell, such as [[lindex $unplaced 0] getName]"
}

# CLOCK BRANCHES
# The change leaves a new clock pin on the root net of its clock. It moves to the leaf of
# that tree nearest to it that drives the same kind of sink: a clock gate beside the gates
# and a register beside the registers, so its latency matches theirs. A leaf takes at most
# two new sinks, because a word of new registers on one leaf slows that leaf and its
# released registers miss hold (a leaf of 1.0 with 47 new registers was 15 ps late).
set leaf_room 2
set leaf_added [dict create]
proc tree_nets {root} {
  set nets [list $root]
  set seen [dict create [$root getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set net [$out getNet]
        if {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

set new_net_names [dict create]
foreach name $eco_nets {
  dict set new_net_names [escaped $name] 1
}
set hung 0
foreach cell $eco_cells {
  set inst [eco_inst [lindex $cell 0]]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL"} {
    error "eco: [$inst getName] has no clock"
  }
  if {[dict exists $new_net_names [$root getName]]} continue
  set candidates {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$sink isFixed] || [$iterm isOutputSignal]} continue
      set sink_master [[$sink getMaster] getName]
      if {($kind eq "flop" && [string match SDFH* $sink_master]) || ($kind eq "gate" && [string match ICG* $sink_master])} {
        lappend candidates [list $sink $net]
      }
    }
  }
  if {$candidates eq ""} {
    error "eco: no $kind on the tree of [$root getName] for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set ranked {}
  foreach item $candidates {
    lassign [[lindex $item 0] getLocation] cx cy
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] [lindex $item 1]]
  }
  set leaf ""
  foreach item [lsort -integer -index 0 $ranked] {
    set net [lindex $item 1]
    set name [$net getName]
    if {![dict exists $leaf_added $name] || [dict get $leaf_added $name] < $leaf_room} {
      set leaf $net
      dict incr leaf_added $name
      break
    }
  }
  if {$leaf eq ""} {
    error "eco: no leaf with room for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $leaf
  incr hung
}
puts "eco: $hung clock pins hung on leaves of their trees"

# SCAN ENABLE
# Test pins of new cells join the scan_en tree at the nearest released scan flop.
foreach cell $eco_cells {
  set inst [eco_inst [lindex $cell 0]]
  set test [$inst findITerm SE]
  if {$test eq "NULL"} continue
  lassign [$inst getLocation] x y
  set leaf [lindex [nearest $x $y $scan_en_loads] 1]
  if {[$test getNet] ne "NULL"} {
    $test disconnect
  }
  $test connect $leaf
}

# TAP BUFFERS
# The notice path's n1 registers feed the capture through one buffer a bit, placed beside
# the register, so that the compare nets gain one load each.
set new_cells [dict create]
foreach cell $eco_cells {
  dict set new_cells [[eco_inst [lindex $cell 0]] getName] 1
}
set taps 0
foreach net_name $eco_buffered_taps {
  set net [eco_net $net_name]
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $new_cells [$inst getName]] && [[$iterm getMTerm] getName] ni {CLK SE}} {
      lappend new_loads $iterm
    }
  }
  if {$new_loads eq "" || $driver eq ""} continue
  set buffer_name "eco_tap_$taps"
  set tap_net [odb::dbNet_create $block "${buffer_name}_out"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  dict set new_cells $buffer_name 1
  dict set new_net_names "${buffer_name}_out" 1
  incr taps
}
puts "eco: $taps tap buffers"

# FILL OUT
# Fill gives way to the new cells and fills the gaps again at the end.
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells taken out"

# LEGAL PLACES
# Only the new cells move; every released cell is locked where it stands. Global
# placement goes on from the first places for short wires among the new cells.
global_placement -incremental -skip_io
detailed_placement

# GATED GROUPS
# The registers behind a new clock gate are drawn together at their mean place, with the
# gate among them, so that the gate's tree is one small cluster like those of the released
# gates, and its latency needs no long wire up the core tree.
foreach cell $eco_cells {
  set gate [eco_inst [lindex $cell 0]]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set group {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend group [$iterm getInst]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  foreach inst [concat $group [list $gate]] {
    $inst setLocation $x $y
  }
}
detailed_placement
check_placement -verbose

# SCAN CHAINS
# Each chain is traced from its scan input. The new flops go in groups, one group a
# chain, sized so that the chains end within one flop of each other; a group goes into
# the hop of its chain nearest to it, in the order of a walk from that hop.
# A hop may run through buffers and inverter pairs that repair put in, so the next flop
# is the first scan input reached through those alone. A chain is a list of {flop net} pairs, the
# net being the one on the flop's scan input.
proc next_scan_input {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list $inst [lindex $nets $index]]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return {}
}

proc chain_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set chain {}
  while 1 {
    set next [next_scan_input $net]
    if {$next eq ""} break
    lappend chain $next
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $chain
}

set chains {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [chain_of "scan_in\[$chain\]"]
  lappend chains $flops
  lappend lengths [llength $flops]
}
puts "eco: released chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops ($lengths)"
if {[tcl::mathfunc::min {*}$lengths] < 2} {
  error "eco: a chain could not be traced"
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set floor [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]

# Chains that are already longer keep their lead, so the fewest flops move between chains.
set order [lsort -integer -decreasing -indices $lengths]
set quota [lrepeat $scan_chains 0]
set rank 0
foreach chain $order {
  set target [expr {$rank < $longer ? $floor + 1 : $floor}]
  set need [expr {$target - [lindex $lengths $chain]}]
  if {$need < 0} {
    error "eco: chain $chain has [lindex $lengths $chain] flops, over its target $target"
  }
  lset quota $chain $need
  incr rank
}

# New flops in bands of 10 um, as the released stitching orders them
set band [ord::microns_to_dbu 10.0]
set pending {}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend pending [list $row [expr {($row % 2) ? -$x : $x}] [$inst getName] $inst]
}
set pending [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $pending]]] {lindex $item 3}]

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $quota $chain]
  if {$count == 0} continue
  set group [lrange $pending $start [expr {$start + $count - 1}]]
  incr start $count
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set flops [lindex $chains $chain]
  set hops {}
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    lappend hops [list [lindex $flops $index 0] {*}[lindex $flops [expr {$index + 1}]]]
  }
  lassign [nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $hops] before after into_net

  # Walk from the hop through the group, nearest flop next
  set walk {}
  set here $before
  while {[llength $group] > 0} {
    lassign [$here getLocation] x y
    set next [lindex [nearest $x $y [lmap inst $group {list $inst}]] 0]
    lappend walk $next
    set group [lsearch -all -inline -not -exact $group $next]
    set here $next
  }

  set into [$after findITerm SI]
  $into disconnect
  set net $into_net
  foreach inst $walk {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set scan_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $scan_net
      dict set new_net_names [$scan_net getName] 1
    }
    set net [$output getNet]
  }
  $into connect $net
  puts "eco: chain $chain takes $count new flops between [$before getName] and [$after getName]"
}

# TREES BEHIND THE NEW GATES
# A new clock gate takes the size of the nearest released gate, which the tree builder
# sized, and the registers behind it get a tree of the released tree's buffers, so that
# their latency stays near that of the registers around them.
set released_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isFixed]} {
    lappend released_gates [list $inst]
  }
}
set gated_nets {}
foreach cell $eco_cells {
  set inst [eco_inst [lindex $cell 0]]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set model [lindex [nearest $x $y $released_gates] 0]
  $inst swapMaster [$model getMaster]
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
if {$gated_nets ne ""} {
  set_wire_rc -clock -layer M5
  set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_slew 60 -max_skew 40
  set_propagated_clock [all_clocks]
  detailed_placement

  # A new gate drives a tree of its own, so hung beside the released gates its registers
  # come later than those around them. Each gate takes the net of its clock tree, among
  # those driven within 60 um of it, at which its latest register comes nearest the mean
  # of the released registers of that tree around it, and whose wire leaves its clock pin
  # under 70 ps by this estimate: every tree pin must stay under 80 ps at every corner,
  # and the sign-off's extraction read some 5 ps more at such pins.
  set clock_slew_aim 70
  set hang_reach [ord::microns_to_dbu 60.0]
  set aim_reach [ord::microns_to_dbu 20.0]
  foreach net_name $gated_nets {
    set gclk [eco_net $net_name]
    set gate ""
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    set sinks {}
    foreach net [tree_nets $gclk] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend sinks "[[$iterm getInst] getName]/CLK"
        }
      }
    }
    lassign [$gate getLocation] x y
    set clock_pin [$gate findITerm CLK]

    # Hang points: nets of the gate's clock tree driven by a tree buffer within reach
    set points {}
    set root [$clock_pin getNet]
    while 1 {
      set driver ""
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set root [[$driver findITerm A] getNet]
    }
    # The aim is the mean latency of the released registers of the same tree within 20 um,
    # or of the nearest one.
    set same_tree {}
    foreach net [tree_nets $root] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          lassign [$inst getLocation] dx dy
          if {abs($dx - $x) + abs($dy - $y) < $hang_reach} {
            lappend points $net
          }
        } elseif {[$inst isFixed] && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend same_tree [list $inst]
        }
      }
    }
    estimate_parasitics -placement
    set around {}
    foreach item $same_tree {
      set inst [lindex $item 0]
      lassign [$inst getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) < $aim_reach} {
        lappend around [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      }
    }
    if {$around eq ""} {
      lappend around [get_property [get_pins "[[lindex [nearest $x $y $same_tree] 0] getName]/CLK"] arrival_max_rise]
    }
    set aim [expr {[tcl::mathop::+ {*}$around] / [llength $around]}]

    set best ""
    set best_miss 0
    foreach net $points {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set slew [get_property [get_pins "[$gate getName]/CLK"] slew_max]
      if {$slew > $clock_slew_aim} {
        puts [format "eco: gate %s on %s, clock pin %.1f ps, over the aim" [$gate getName] [$net getName] $slew]
        continue
      }
      set late 0
      foreach pin $sinks {
        set late [expr {max($late, [get_property [get_pins $pin] arrival_max_rise])}]
      }
      set miss [expr {abs($late - $aim)}]
      puts [format "eco: gate %s on %s, clock pin %.1f ps, registers at %.1f ps against %.1f ps" \
        [$gate getName] [$net getName] $slew $late $aim]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      error "eco: no hang point for [$gate getName] keeps its clock pin under $clock_slew_aim ps"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "eco: gate %s hangs on %s of %d points, registers %.1f ps from their neighbours" \
      [$gate getName] [$best getName] [llength $points] $best_miss]
  }

  # A gate whose own output is slow at the first pins of its tree takes the next size.
  foreach net_name $gated_nets {
    set gclk [eco_net $net_name]
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    for {set step 0} {$step < 3} {incr step} {
      estimate_parasitics -placement
      set worst 0
      foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
      }
      if {$worst <= $clock_slew_aim} break
      if {![regexp {^ICGx(\d+)(_ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> size vt]} break
      set bigger [$db findMaster "ICGx[expr {$size + 1}]$vt"]
      if {$bigger eq "NULL"} break
      puts [format "eco: gate %s, %.1f ps at its tree, takes ICGx%d" [$gate getName] $worst [expr {$size + 1}]]
      $gate swapMaster $bigger
    }
  }
  detailed_placement
  estimate_parasitics -placement
  report_clock_skew
}

# CHECKS
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [llength [chain_of "scan_in\[$chain\]"]]
}
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco: the chains differ by more than one flop"
}
check_placement -verbose
global_connect
check_supplies 1

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_places $name] && [dict get $released_places $name] ne [$inst getLocation]} {
    puts "eco: released cell $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved released cells moved"
}

# Nets whose wires the route must redo: new nets and released nets with a pin changed
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set channel [open $::env(ECO_OUT)/touched_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
puts "eco: [llength $touched] nets to route"

write_db $::env(ECO_OUT)/1_eco_place.odb
write_def $::env(ECO_OUT)/1_eco_place.def
