kind = "block"
kit = "asap7"
cells = 128000

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram_256x128 = 1.6
fakeram_256x64 = 0.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_luma_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 71104
