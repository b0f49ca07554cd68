# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# LIBRARIES
# Slow corner, three thresholds mixed. The first file sets the units (ps, fF), so the
# macros' views, which are in ns and pF, come last.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Registers map to DFFHQN, whose scan twin SDFH the layout swaps in. DFFHQx4 has no twin,
# and no scan flop has an asynchronous control. The small cells follow the platform's
# bar, which eases routing.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx*DC_* ICGx2_* ICGx3_* ICGx4_* ICGx5_*
}

# DESIGN
read_rtl -top tunja_sc {*}$rtl
set_memory_limit 16384
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leaf clock gates only: a gate drives one leaf cluster of the tree.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32

set sdc_mode func
read_sdc -read_dir /opt/signoff $sdc

# The root's clock cells are instantiated by hand and stay as placed; the always-enabled
# gate would otherwise be reduced to a wire.
set_dont_touch [get_cells {u_clocks.u_gate_*.u_cell u_clocks.u_divider_buf.u_cell u_clocks.u_axi_mux.u_*}]

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist $out/tunja_sc.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set channel [open $out/thresholds.txt w]
dict for {vt count} $counts {
  puts $channel [format "%-6s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $channel [format "%-6s %7d" cells $total]
close $channel
