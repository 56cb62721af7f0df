kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeregfile_128x64 = 2.5 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "clk_cfg*"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.010, 0.0565]

[[timing.clock]]
name = "clk_tx*"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.425, 0.425]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.470, 0.470]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.750, 0.750]
output_ns = [0.750, 0.750]
against = "pin"

[[timing.port]]
name = "tx*_credit"
modes = ["func"]
input_ns = [0.640, 0.640]
against = "pin"

[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.720, 0.720]
against = "pin"

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_cycle"
min = 64

[[goal]]
figure = "die_area_um2"
max = 100172.3
