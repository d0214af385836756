# Fortore-HMM C0 sign-off limits: the B0 function in a smaller outline
kind = "block"
kit = "asap7"
cells = 102000                        # ceiling: twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 3.0                     # static drop per rail

[routing]
top_layer = "M7"                      # signals on M1 to M7
top_supply_layer = "M9"               # power straps on M8 and M9

[power]
macro_mw.fakeram_256x64 = 1.2         # key bank
macro_mw.fakeram7_256x32 = 0.7        # result bank

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by edge, functional mode
[[timing.port]]
name = "hdr_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_out_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# throughput, latency and insert rate from the testbench
[[goal]]
figure = "bench_lookup_gbps"
min = 409.6

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_insert_step_cycles"
max = 2.0

# C0 outline: 1.6:1 die, west and east short, at most 85% of the
# A0 and B0 die of 211.68 x 132.30 um (28,005 um2)
[[goal]]
figure = "die_area_um2"
max = 23800
