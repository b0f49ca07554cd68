# Release 1.2, the 1,100 MHz grade: clk at 909 ps in the functional mode, clk_axi its
# divide-by-two, scan shift at 10 ns. Every port budget is the same in ns as at 1.0 GHz,
# since the logic and wires outside do not speed up with this block.
# Times in ps, loads in fF. The caller sets sdc_mode to func, shift or capture.
if {![info exists sdc_mode]} {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
  error "sdc_mode is $sdc_mode, not func, shift or capture"
}

# CLOCKS
if {$sdc_mode eq "func"} {
  create_clock -name clk -period 909 [get_ports clk]

  # clk_axi is the divide-by-2 of clk, defined on the clock buffer behind the divider
  # flop, because the tree builder stops on a generated clock at a register output.
  create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clocks.u_divider_buf.u_cell/Y]

  # Functional mode holds the clk_axi select on the divider, as the interface requires.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]

  # Scan shift: clk_axi's branch takes clk, and every scan flop and clock gate takes
  # its test input.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  create_clock -name clk -period 10000 [get_ports clk]

  # Scan capture at the shift clock: clk_axi's branch still takes clk, while the scan
  # flops take their functional inputs and the clock gates their functional enables.
  # The project's own capture check times this mode; the sign-off does not.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK TRANSITION
# One limit on every clock-tree pin, gates and buffers included, at every corner: the kit's
# 60 ps at register clock pins at typical, carried to the slow corner, which binds.
set_max_transition 80 -clock_path [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only.
foreach master {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, so they stay true once the
# tree is built.
source /opt/signoff/sdc.tcl

proc port_budget {clock_words way delay patterns} {
  set ports [get_ports -filter "direction == ${way}put" $patterns]
  set_${way}put_delay {*}$clock_words -max $delay $ports
  set_${way}put_delay {*}$clock_words -min 0 $ports
}

set core_clock [at_mean_arrival clk]
if {$sdc_mode eq "func"} {
  set axi_clock [at_mean_arrival clk_axi]
} else {
  set axi_clock $core_clock
}

# DRAM controller, south edge
port_budget $core_clock in 400 {dram_*}
port_budget $core_clock out 400 {dram_*}

# Translation side, west edge
port_budget $core_clock in 500 {ntc_*}
port_budget $core_clock in 550 {cas_*}
port_budget $core_clock out 550 {cas_*}

# AXI4-Lite, 1.0 ns of the 1.818 ns clk_axi period, the same outside delay in ns as at 1.0 GHz
port_budget $axi_clock in 1000 {s_axil_*}
port_budget $axi_clock out 1000 {s_axil_* irq}

# The reset and the divider phase stay near the AXI bridge: 500 ps outside, as at 1.0 GHz.
port_budget $core_clock in 500 {rst_n}
port_budget $core_clock out 500 {clk_axi_phase}

# Scan ports meet the tester's pad registers at the east edge, so they take 200 ps
# outside and leave the rest to the scan_en tree and to chains that end far from that
# edge. scan_en is timed at the functional clock too, which covers at-speed capture.
if {$sdc_mode eq "func"} {
  port_budget $core_clock in 200 {scan_en scan_in*}
} else {
  port_budget $core_clock in 200 {scan_in*}
}
port_budget $core_clock out 200 {scan_out*}
