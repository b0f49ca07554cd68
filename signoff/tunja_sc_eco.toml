include = "signoff/tunja_sc.limits.toml"
design = "eco/design.json"
name = "tunja_sc_eco"

# The record of what the exceptions cover takes 53 minutes alone at 107,000 cells, and
# went past the 60 minutes of the default time-out in a whole run.
patience = 6

[files]
synth = "build/eco/synth/tunja_sc.v"
def = "$layout/8_final.def"
gds = "$layout/tunja_sc.gds"

# FROZEN LAYOUT
# Release 1.1 is placed and routed on the routed database of release 1.0. Every cell of
# 1.0 keeps its place, and the die, core and pins stay as they are.
[frozen]
start = "build/flow/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The cells of release 1.0 that the change sweeps: the cones of the 50 changed points that
# drive nothing once the new cones take their points, as eco/eco_netlist.py lists them
# under removed_cells. They leave the layout; no other released cell moves or goes.
except = [
  "_095543_", "_103454_", "_103457_", "_103458_", "_103459_", "_103460_",
  "_103461_", "_103462_", "_107122_", "_107123_", "_107124_", "_107127_",
  "_111827_", "_111904_", "_111905_", "_111906_", "_111907_", "_111908_",
  "_111909_", "_111910_", "_111911_", "_111912_", "_111913_", "_111914_",
  "_111915_", "_111916_", "_114737_", "_114738_", "_114739_", "_114740_",
  "_114741_", "_114742_", "_114743_", "_114744_", "_114745_", "_114746_",
  "_114747_", "_115194_", "_115195_", "_115196_", "_115197_", "_115198_",
  "_115199_", "_115200_", "_115201_", "_115787_", "_118684_", "_118685_",
  "_118686_", "_119138_", "_119158_", "_119159_", "_119160_", "_122190_",
  "_123078_", "_125962_", "_126354_", "_126440_", "_126441_", "_130576_",
  "_132424_", "_132428_", "_132517_", "_132684_", "_136711_", "_136719_",
  "_136723_", "_136724_", "rebuffer10862", "rebuffer11916", "rebuffer11917", "rebuffer12377",
  "rebuffer13468", "rebuffer13469", "rebuffer5865", "remap17485",
]
reason = "cones of the changed points that the ECO replaces and sweeps"

# MODES
[[mode]]
name = "func"
sdc = ["flow/tunja_sc.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow/tunja_sc.sdc"]
vars = { sdc_mode = "shift" }

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after placement; the RTL ties scan_out low"

# PORT BUDGETS
# Functional ports that the specification leaves to the implementation: the reset and
# the divider phase at half a clk period, scan at 0.2 ns beside the tester's pads.
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk_axi_phase"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift keeps every functional budget at the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# POWER
# Full load is the workload's busy window. The idle ratio script runs the same check on
# the idle window by setting these two names.
[vars]
power_from = "busy_start_ns"
power_to = "busy_end_ns"
layout = "build/eco/flow"

[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ntc_line"]
reason = "a notice names its dead copy by location and slot, which the cleaner compares; the line address completes the translation side's message and is not needed here"

# ECO TARGETS
# The bounds of the ECO plan (doc/eco.rst, section Size of the change): about 830 cells
# added, bounded at 950; exactly the 76 swept cells removed; none moved or resized; about
# 1,600 nets routed again, bounded at 1,700.
[[goal]]
figure = "cells_added"
max = 950

[[goal]]
figure = "cells_removed"
min = 76
max = 76

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1700

# The committed abstract and timing models of release 1.1, rebuilt from the ECO layout
# by make views. The abstract must also equal release 1.0's.
[[rebuilt]]
committed = "views11/tunja_sc.lef"
built = "build/eco/flow/views/tunja_sc.lef"

[[rebuilt]]
committed = "views/tunja_sc.lef"
built = "build/eco/flow/views/tunja_sc.lef"

[[rebuilt]]
committed = "views11/tunja_sc_slow.lib"
built = "build/eco/flow/views/tunja_sc_slow.lib"

[[rebuilt]]
committed = "views11/tunja_sc_typical.lib"
built = "build/eco/flow/views/tunja_sc_typical.lib"

[[rebuilt]]
committed = "views11/tunja_sc_fast.lib"
built = "build/eco/flow/views/tunja_sc_fast.lib"
