set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256}
lassign [split $::env(VIEW_RUN) _] mode corner
set views $::env(VIEWS)

# LIBRARIES
# One corner a session, as the sign-off times it: the budgets' reference register is
# the one nearest the mean clock arrival at this corner, and another corner may take
# another register.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(VIEWS_FROM)/8_final.odb
source $platform/setRC.tcl
read_spef $views/tunja_sc_$corner.spef

# CONSTRAINTS
# The block's SDC is read as the sign-off reads it, drivers included, and written back
# once applied: each port budget then stands as a number against its clock and reference
# register, and the file needs no outside script. The written file is then timed alone.
if {$::env(SDC_FROM) eq "project"} {
  set sdc_mode $mode
  set clock_tree_built 1
  read_sdc $::env(FLOW_DIR)/tunja_sc.sdc
  set_propagated_clock [all_clocks]
  foreach clock [get_clocks *] {
    puts [format "mean arrival %s: %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  write_sdc $views/tunja_sc_${mode}_$corner.sdc
} else {
  read_sdc $views/tunja_sc_${mode}_$corner.sdc
}

# PORT TIMING
set out [open $views/timing/${mode}_${corner}_$::env(SDC_FROM).csv w]
puts $out "port,setup_ps,hold_ps"
set rows {}
foreach port [get_ports *] {
  lappend rows "[get_full_name $port],[get_property $port slack_max],[get_property $port slack_min]"
}
puts $out [join [lsort -dictionary $rows] \n]
puts $out "worst,[sta::worst_slack -max],[sta::worst_slack -min]"
puts $out "total_negative,[sta::total_negative_slack -max],[sta::total_negative_slack -min]"
close $out
report_worst_slack -max
report_worst_slack -min
