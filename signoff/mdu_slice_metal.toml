include = ["signoff/mdu_slice.limits.toml"]
design = "designs/mdu_slice_eco.json"

[vars]
level_dir = "build/metal/mdu_slice"
spares_dir = "build/spares/mdu_slice"

# The RTL is release 1.1's, so its synthesis stays the reference.
[files]
synth = "build/eco/mdu_slice/synth.v"
def = "$level_dir/final.def"
gds = "$level_dir/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mdu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdu_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mdu_slice/mbist.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and wire lengths in the timing budget note.
[[timing.port]]
name = ["exe_st_*", "exe_ld_*", "fwd_*"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["fill_in_*", "fill_out_*"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["sp_*"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.882]
output_ns = [0.0, 0.294]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.v"]

# The top's SSIT copies, which the bench needs around the slice.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/models/fakeram_256x64.v"]

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the synthesized netlist has no chains"

[[allow]]
what = "latch"
names = ["u_lockup_*"]
reason = "a DLLx1 lockup latch ends every scan segment for half a cycle of hold margin in shift"

# POWER
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# RELEASE 1.2 METAL-ONLY CHANGE
# The layout is release 1.2's finished slice, with spares reconnected on the metal and
# via layers alone.
[frozen]
start = "$spares_dir/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell of the release 1.2 layout, fill included, where it is"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A dozen insertions touch some 40 nets, and the router may move a few neighbours.
[[goal]]
figure = "nets_rerouted"
max = 50
