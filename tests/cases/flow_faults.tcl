# Plants one fault at a time in the placed design; each of the flow's checks must fail on it.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(FLOW_OUT)/4_place.odb
set block [ord::get_db_block]
set missed 0

proc expect_failure {name script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $name: $message"
  } else {
    puts "MISSED $name"
    incr missed
  }
}

# A port without its budget
set source [open $::env(FLOW_DIR)/tunja_sc.sdc]
set text [read $source]
close $source
regsub {\{s_axil_\* irq\}} $text {{s_axil_*}} text
set copy [open $::env(FLOW_OUT)/irq_unconstrained.sdc w]
puts $copy $text
close $copy
set ::sdc_mode func
read_sdc $::env(FLOW_OUT)/irq_unconstrained.sdc
expect_failure "unconstrained endpoint" check_constraints

# A macro turned away from its channel
set macro [lindex [macro_instances fakeram_256x64 u_extr.u_chunk0.u_macro] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM
expect_failure "illegal macro" check_macros

# A cell off its supply
[[lindex [$block getInsts] 100] findITerm VDD] disconnect
expect_failure "unconnected supply" {check_supplies 1}

if {$missed} {
  error "$missed planted faults passed"
}
