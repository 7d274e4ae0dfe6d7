kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.959
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

[[timing.port]]
name = "frame_marker"
modes = ["func"]
input_ns = [0.0, 0.572]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_latency_cycles"
max = 3328

[[goal]]
figure = "die_area_um2"
max = 182280

[[goal]]
figure = "power_mw"
max = 161
