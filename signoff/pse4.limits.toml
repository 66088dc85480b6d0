# ----------------------------------------------------------------------
# pse4.limits.toml  Specification limits of the pse4 level (four lanes)
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctxld_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctxst_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "bench_symbol_rate_milli"
min = 1992

[[goal]]
figure = "symbol_rate_per_lane_milli"
value = "bench_symbol_rate_milli / bench_lanes"
min = 498

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_miss_latency_cycles"
max = 9

[[goal]]
figure = "bench_dependent_gap_cycles"
max = 2

# Outline, fixed at RTL freeze: die 225.828 x 188.190 um (1.2:1, 53% start)
[[goal]]
figure = "die_area_um2"
min = 42480
max = 42520
