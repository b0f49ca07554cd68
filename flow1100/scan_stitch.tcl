# Stitches the scan flops into chains by location: a serpentine over horizontal bands,
# cut into chains of equal length. Each chain runs from scan_in[i] to scan_out[i].
set block [ord::get_db_block]
set band [ord::microns_to_dbu 10.0]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan: $total flops for $scan_chains chains"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 3]
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }

  # The port's buffers held scan_out low from a tie cell, which repair may have split
  # over buffers of its own. The furthest buffer that serves this port alone now takes
  # the chain's last flop.
  set buffer [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no buffer to take the chain"
  }
  while 1 {
    set input_net [[$buffer findITerm A] getNet]
    set before [driver_of $input_net]
    if {$before eq "" || ![string match BUF* [[$before getMaster] getName]] || [llength [$input_net getITerms]] != 2} break
    set buffer $before
  }
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setDoNotTouch $held
}

# Tie cells, and the buffers behind them, that are left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
      break
    }
  }
}
puts "scan: $total flops in $scan_chains chains of [expr {$total / $scan_chains}] to [expr {($total + $scan_chains - 1) / $scan_chains}]"
