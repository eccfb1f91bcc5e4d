kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5

[[goal]]
figure = "bench_forward_rate"
min = 3.96

[[goal]]
figure = "die_area_um2"
max = 43600.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "disp_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "exe*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fwd*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rpl*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "steer_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cmt_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "flush_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "trn_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tms"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 5.0]
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
