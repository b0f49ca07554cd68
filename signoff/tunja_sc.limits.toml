kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram_256x64 = 2.0, fakeram7_64x256 = 3.0 }

# Clocks: 1.0 GHz core, 500 MHz AXI4-Lite from the divide-by-two, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets: outside delay in the functional mode
[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ntc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cas_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 4

# Throughput: one relocated line every two cycles in the sustained workload,
# with the translation side's 32-cycle round trip counted at the pins
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# Outline fixed at RTL freeze: the frozen netlist's cells and macros at 52% starting
# utilization over a square core give a die of 285.174 x 285.390 um
[[goal]]
figure = "die_area_um2"
max = 81386
