kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 5545.0

[[goal]]
figure = "die_width_um"
min = 52.6

[[goal]]
figure = "die_height_um"
min = 105.2

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
