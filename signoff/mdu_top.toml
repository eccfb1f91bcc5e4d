include = ["signoff/mdu_top.limits.toml", "signoff/mdu_top.bumps.toml"]
design = "designs/mdu_top.json"

[vars]
level_dir = "build/mdu_top"
slice_dir = "build/mdu_slice"

[files]
synth = "$level_dir/synth.v"
def = "$level_dir/final.def"
gds = "$level_dir/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mdu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdu_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mdu_top/mbist.sdc"]

# PORT BUDGETS
# The specification gives the functional budgets for the functional modes and the scan budgets for
# shift. In shift mode the functional ports keep their functional budgets, and the TAP gets half of
# its clock's period, a quarter for tdo, which tck launches on its falling edge.
[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["exe*", "fwd*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rpl*", "fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["steer_*", "cmt_*", "flush_*", "trn_*"]
modes = ["shift"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tdo"]
modes = ["shift"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each external reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each domain's reset directly and holds it still around capture"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.u_ahb_reset_sync.u_reset_stage2", "u_ctrl.u_tap_reset_sync.u_reset_stage2"]
reason = "the source's synchronized reset masks a handshake request as soon as it asserts, and the request synchronizer takes it with the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb.pred_en*"]
to = ["u_ctrl.u_pred_en_sync.sync_stage1*"]
reason = "a static enable written over AHB-Lite, taken into the core clock by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_cnt_clear_xfer.request_level*", "u_ctrl.u_ahb_start_xfer.request_level*", "u_ctrl.u_tap_start_xfer.request_level*"]
reason = "the request level of a four-phase handshake, masked by the source's synchronized reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_cnt_clear_xfer.ack_level*", "u_ctrl.u_ahb_start_xfer.ack_level*", "u_ctrl.u_tap_start_xfer.ack_level*"]
reason = "the acknowledge level of a four-phase handshake, returned to the source clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb_snapshot.toggle*", "u_ctrl.u_tap_snapshot.toggle*"]
reason = "the toggle that announces a new held word to the AHB-Lite or TAP clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb_snapshot.seen*", "u_ctrl.u_tap_snapshot.seen*"]
reason = "the destination's acknowledge of a held word, returned to the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb_snapshot.hold*", "u_ctrl.u_tap_snapshot.hold*"]
to = ["u_ctrl.u_ahb_snapshot.dst_data*", "u_ctrl.u_tap_snapshot.dst_data*"]
reason = "the counters and BIST status are held still while their toggle crosses, and the synchronized toggle opens the capture"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "mdu_slice"
lef = "$slice_dir/mdu_slice.lef"
gds = "$slice_dir/final.gds"
lib = { SS = "$slice_dir/mdu_slice_SS.lib", TT = "$slice_dir/mdu_slice_TT.lib", FF = "$slice_dir/mdu_slice_FF.lib" }

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the synthesized netlist has no chains"

[[allow]]
what = "latch"
names = ["u_lockup_*"]
reason = "a DLLx1 lockup latch ends every scan segment and every change of clock domain, for half a cycle of hold margin in shift"

# POWER
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
