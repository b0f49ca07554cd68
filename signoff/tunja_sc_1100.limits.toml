kind = "block"
kit = "asap7"
cells = 180000                 # ceiling: twice the planned 90,000 standard cells of the grade

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw = { fakeram7_2048x39 = 4.4, fakeram_256x64 = 2.2, fakeram7_64x256 = 3.3 }

# Clocks: 1.1 GHz core, 550 MHz AXI4-Lite from the divide-by-two, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets: outside delay in the functional mode, in the same ns as at 1.0 GHz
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

# Throughput: one relocated line every two cycles in the sustained workload, with the
# chip's latencies held in ns: 36-cycle translation round trip, 44-cycle DRAM read
[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

# Same slot as release 1.0: die of 285.174 x 285.390 um
[[goal]]
figure = "die_area_um2"
min = 81385
max = 81386
