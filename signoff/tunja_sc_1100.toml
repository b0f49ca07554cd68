include = "signoff/tunja_sc_1100.limits.toml"
design = "design1100.json"
name = "tunja_sc_1100"

# The record of what the exceptions cover takes 53 minutes alone at 107,000 cells, and
# went past the 60 minutes of the default time-out in a whole run.
patience = 6

[files]
synth = "build/g1100/synth/tunja_sc.v"
def = "$layout/8_final.def"
gds = "$layout/tunja_sc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow1100/tunja_sc.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow1100/tunja_sc.sdc"]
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
# Functional ports that the specification leaves to the implementation, in the same ns as
# at 1.0 GHz: the reset and the divider phase at 0.5 ns, scan at 0.2 ns beside the
# tester's pads.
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

# DIRECTED CASES
# Scenarios that need their own stimulus run on a second bench with its own instance of the
# block, because the frozen bench dispatches its own tests and the main bench has its
# twelve runs.
[[extra_bench]]
top = "tunja_sc_tb_1100_cases"
files = ["build/eco/tb/tunja_sc_tb_pkg.sv", "tb/tunja_sc_tb_1100_cases.sv"]
# The mutant runs build it on a flat netlist, so the bench's inner probes are left out.
defines = ["BENCH_PORTS_ONLY"]
plusargs = ["+test=full_destination", "+test=full_destination_mid_beat", "+test=close_in_sweep",
            "+test=eight_victims", "+test=map_rate +latency=44", "+test=map_rate +latency=60",
            "+test=epoch_queue", "+test=epoch_behind_init", "+test=switch_in_beat",
            "+test=switch_in_beat_partial"]

# POWER
# Full load is the busy window of the workload at the grade's latencies. The idle ratio script runs the same check on
# the idle window by setting these two names.
[vars]
power_from = "busy_start_ns"
power_to = "busy_end_ns"
layout = "build/g1100/flow"

[power]
workload = "test=workload,latency=1100"
from_ns = "$power_from"
to_ns = "$power_to"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ntc_line"]
reason = "a notice names its dead copy by location and slot, which the cleaner compares; the line address completes the translation side's message and is not needed here"

# SLOT
# The committed abstract and timing models of release 1.2, rebuilt from the grade's layout
# by make grade-view-models. The abstract must also equal release 1.0's, so that the chip takes
# either grade in the same slot.
[[rebuilt]]
committed = "views12/tunja_sc.lef"
built = "build/g1100/flow/views/tunja_sc.lef"

[[rebuilt]]
committed = "views/tunja_sc.lef"
built = "build/g1100/flow/views/tunja_sc.lef"

[[rebuilt]]
committed = "views12/tunja_sc_slow.lib"
built = "build/g1100/flow/views/tunja_sc_slow.lib"

[[rebuilt]]
committed = "views12/tunja_sc_typical.lib"
built = "build/g1100/flow/views/tunja_sc_typical.lib"

[[rebuilt]]
committed = "views12/tunja_sc_fast.lib"
built = "build/g1100/flow/views/tunja_sc_fast.lib"
