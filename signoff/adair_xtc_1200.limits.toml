kind = "block"
kit = "asap7"
cells = 19000

[limits]
ir_drop_pct = 2.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 3.4
fakeram7_256x32 = 2.3
fakeram_256x128 = 4.6

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["sym_in_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sym_out_*"]
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 4.0

[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.417]
load_ff = 4.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_lane_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 83000
