kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 0.874

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.874
uncertainty_ns = [0.008, 0.0262]

[[timing.clock]]
name = ["olink_clk"]
modes = ["func"]
period_ns = 3.496
uncertainty_ns = [0.008, 0.1049]

[[timing.clock]]
name = ["core_clk", "olink_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["olink_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_pixel"
max = 2.0

[[goal]]
figure = "die_area_um2"
max = 118623.5
