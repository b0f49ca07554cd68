source $::env(FLOW_DIR)/common.tcl
read_stage 1_floorplan
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its size and threshold, under its own name and in its
# own place; the scan input stays open until the chains are stitched after placement.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
  set name [$inst getName]
  set kept 0
  foreach pattern $unscanned_flops {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    lappend unscanned $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  $scan setLocation {*}$location
  $scan setOrient $orientation
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

# CLOCK GATES
# Every gate, inferred or instantiated, opens on scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_en} {
    $test disconnect
    $test connect $scan_en
  }
  incr gates
}

# Tie cells that drove the gates' test pins and nothing else
foreach inst [$block getInsts] {
  if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# No other register may stay outside the chains.
if {[llength $unscanned] != [llength $unscanned_flops]} {
  error "scan: the patterns $unscanned_flops kept $unscanned out of the chains, not one flop each"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $unscanned [$inst getName]] >= 0} continue
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    error "scan: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en, outside the chains: $unscanned"

global_connect
source $::env(FLOW_DIR)/checks.tcl
check_supplies
write_stage 2_scan_swap
