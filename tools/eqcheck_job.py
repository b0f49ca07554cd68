#!/usr/bin/env python3
"""Write the job of the equivalence check for the folder given, whose in/ holds both designs."""
import sys

folder, libraries = sys.argv[1], sys.argv[2:]
quoted = ", ".join(f"'{path}'" for path in libraries)
print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tunja_sc'
verilog_design2_top: 'tunja_sc'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'""")
