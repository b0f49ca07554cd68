set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256}
set corner $::env(CORNER)
set views $::env(VIEWS)
set work $views/work

# LIBRARIES
# One corner a session: with two loaded, the fast model took the slow corner's
# clock-to-output and would hide hold misses at the top.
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

# PARASITICS
# The platform has one set of RC rules, so every corner gets the same wires.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/tunja_sc_$corner.spef
read_spef $views/tunja_sc_$corner.spef

# CONSTRAINTS
# The model is written from a copy of the SDC without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc.
set undriven $work/undriven_$corner.sdc
set source [open $::env(FLOW_DIR)/tunja_sc.sdc]
set copy [open $undriven w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "set_driving_cell continues on the next line: $line"
    }
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
puts "port drivers left out: $dropped line(s)"

set sdc_mode func
set clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]

# The port budgets count from these mean arrivals, the model's arcs from the clk port.
foreach clock {clk clk_axi} {
  puts [format "mean arrival %s: %.1f" $clock [mean_clock_arrival $clock]]
}

# TIMING MODEL
# The clock tree's insertion goes into the model as its clock tree arcs on clk.
write_timing_model -library_name tunja_sc_$corner -cell_name tunja_sc $work/tunja_sc_$corner.lib
