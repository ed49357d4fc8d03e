kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_64x256 = 5.0, fakeram_256x64 = 3.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.95238
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.90476
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets
[[timing.port]]
name = ["evict_*", "dec_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["lkp*", "snp_*", "bpu*", "ren_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["icb_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency
[[goal]]
figure = "rename_rate_ratio"
value = "bench_rename_upc / (8 * min(bench_queue_rows, 12) / 12)"
min = 0.99

[[goal]]
figure = "bench_hit_lines_per_cycle"
min = 2.0

[[goal]]
figure = "bench_lookup_to_rename_cycles"
max = 8

# outline, fixed at RTL freeze: 62% starting utilization, core 1.6 times as wide as tall
[[goal]]
figure = "die_area_um2"
min = 60700
max = 60900

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.595
max = 1.605
