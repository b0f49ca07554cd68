set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256}
source $::env(FLOW_DIR)/settings.tcl

# LIBRARIES
# From the clock tree on, timing is repaired at the slow and the fast corner together.
# The SRAMs have a typical view only, which serves both under the SDC's derates.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

proc read_stage {name {tree_built 1}} {
  read_db $::env(FLOW_OUT)/$name.odb
  read_timing $tree_built
}

# Behind the tree the port budgets take their reference pins from it.
proc read_timing {{tree_built 1}} {
  global platform
  set ::sdc_mode func
  set ::clock_tree_built $tree_built
  source $platform/setRC.tcl
  read_sdc $::env(FLOW_DIR)/tunja_sc.sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc write_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb
  write_def $::env(FLOW_OUT)/$name.def
}

proc report_corners {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "$corner $delay:"
      report_checks -corner $corner -path_delay $delay -group_path_count 5 -format end
    }
  }
}
