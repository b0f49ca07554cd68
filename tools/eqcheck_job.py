#!/usr/bin/env python3
"""Write an eqcheck job: 'rtl' holds the synthesized netlist to the RTL's reference, 'layout'
holds the layout's netlist to the synthesized one, register by register."""
import sys

kind, threads, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
quoted = ", ".join(f"'{path}'" for path in libraries)
common = f"""verilog_design1_top: 'tunja_sc'
verilog_design2_top: 'tunja_sc'
liberty_files: [{quoted}]
clock: ['clk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: {threads}
budget_wall_s: 1800
report_json: 'report.json'"""
if kind == "rtl":
    # The RTL reads past the end of some arrays, which the reference keeps as x.
    print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
mode: replace
golden_x: dont_care
unset_registers: chosen_after_reset
coarse_cells: true
reset: {{rst_n: 0}}
reset_cycles: 8
clock_gates: as_enables
hints: ['in/hints']
{common}""")
elif kind == "layout":
    print(f"""input_paths:
  - ['in/golden.v']
  - ['in/net.v']
registers: paired
{common}""")
else:
    sys.exit(f"no job of kind {kind}")
