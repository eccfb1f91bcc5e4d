include = ["signoff/mdu_top.limits.toml", "signoff/mdu_top.bumps.toml"]
design = "designs/mdu_top_rev14.json"

[vars]
level_dir = "build/rev14/mdu_top"
rev13_dir = "build/rev13/mdu_top"
slice_dir = "build/spares/mdu_slice"

# The patched RTL of release 1.4, synthesized as the reference for equivalence.
[files]
synth = "build/rev14/reference/mdu_top/synth.v"
def = "$level_dir/final.def"
gds = "$level_dir/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mdu_top_rev13/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdu_top_rev13/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdu_top_rev13/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mdu_top_rev13/mbist.sdc"]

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

# STATIC TEST INPUTS
# Outside shift mode scan_en is held low, and in shift and capture the tester holds rst_n still
# around capture, so each gets only a tester pin's and the board's 100 ps. The SDC times both
# from the core clock's mean, which keeps the slices' scan_en pins and the reset spine
# registers constrained.
[[timing.port]]
name = "scan_en"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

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
from = ["spare_c12_ff2"]
to = ["spare_c13_ff0"]
reason = "the training disable bit of release 1.3, built from spare flops: the hclk register bit is taken into the core clock by a two-flop synchronizer whose stages are the spare flops spare_c13_ff0 and spare_c13_ff1"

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

[[crossing]]
scheme = "other"
from = ["u_lockup_*"]
to = ["u_slice0.scan_in"]
reason = "where a top scan segment ends on an AHB-Lite or TAP register, its lockup latch feeds slice 0's scan input on the core clock; the hop carries scan data only, which moves in shift mode, where one tester clock drives all three clocks, and outside it scan_en holds the slice's SE pins low, which the slice's timing model cannot show"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/rev14/src/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev14/src/models/fakeregfile_128x64.v"]

[[macro]]
name = "mdu_slice"
lef = "$slice_dir/mdu_slice.lef"
gds = "$slice_dir/final.gds"
lib = { SS = "$slice_dir/mdu_slice_SS.lib", TT = "$slice_dir/mdu_slice_TT.lib", FF = "$slice_dir/mdu_slice_FF.lib" }
# The slice's own sign-off run of release 1.2.
report = "build/spares/signoff/mdu_slice/report.json"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, "u_slice0/scan_in*" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the synthesized netlist has no chains; slice 0 takes its scan inputs from the ports there and from the top's lockup latches after stitching, and ignores them with scan_en low"

[[allow]]
what = "unread_input"
names = [
  "ahb_trans[0]", "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]",
  "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]",
  "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]",
  "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]",
  "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]",
  "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
  "ahb_wdata[31]", "disp_pc[0]", "disp_pc[1]", "disp_pc[28]", "disp_pc[29]", "disp_pc[30]",
  "disp_pc[31]", "disp_pc[32]", "disp_pc[33]", "disp_pc[34]", "disp_pc[35]", "disp_pc[36]",
  "disp_pc[37]", "disp_pc[38]", "disp_pc[39]", "disp_pc[40]", "disp_pc[41]", "disp_pc[42]",
  "disp_pc[43]", "disp_pc[44]", "disp_pc[45]", "disp_pc[46]", "disp_pc[47]", "disp_pc[48]",
  "disp_pc[49]", "disp_pc[76]", "disp_pc[77]", "disp_pc[78]", "disp_pc[79]", "disp_pc[80]",
  "disp_pc[81]", "disp_pc[82]", "disp_pc[83]", "disp_pc[84]", "disp_pc[85]", "disp_pc[86]",
  "disp_pc[87]", "disp_pc[88]", "disp_pc[89]", "disp_pc[90]", "disp_pc[91]", "disp_pc[92]",
  "disp_pc[93]", "disp_pc[94]", "disp_pc[95]", "disp_pc[96]", "disp_pc[97]", "disp_pc[124]",
  "disp_pc[125]", "disp_pc[126]", "disp_pc[127]", "disp_pc[128]", "disp_pc[129]",
  "disp_pc[130]", "disp_pc[131]", "disp_pc[132]", "disp_pc[133]", "disp_pc[134]",
  "disp_pc[135]", "disp_pc[136]", "disp_pc[137]", "disp_pc[138]", "disp_pc[139]",
  "disp_pc[140]", "disp_pc[141]", "disp_pc[142]", "disp_pc[143]", "disp_pc[144]",
  "disp_pc[145]", "disp_pc[172]", "disp_pc[173]", "disp_pc[174]", "disp_pc[175]",
  "disp_pc[176]", "disp_pc[177]", "disp_pc[178]", "disp_pc[179]", "disp_pc[180]",
  "disp_pc[181]", "disp_pc[182]", "disp_pc[183]", "disp_pc[184]", "disp_pc[185]",
  "disp_pc[186]", "disp_pc[187]", "disp_pc[188]", "disp_pc[189]", "disp_pc[190]",
  "disp_pc[191]", "trn_load_pc[0]", "trn_load_pc[1]", "trn_load_pc[28]", "trn_load_pc[29]",
  "trn_load_pc[30]", "trn_load_pc[31]", "trn_load_pc[32]", "trn_load_pc[33]",
  "trn_load_pc[34]", "trn_load_pc[35]", "trn_load_pc[36]", "trn_load_pc[37]",
  "trn_load_pc[38]", "trn_load_pc[39]", "trn_load_pc[40]", "trn_load_pc[41]",
  "trn_load_pc[42]", "trn_load_pc[43]", "trn_load_pc[44]", "trn_load_pc[45]",
  "trn_load_pc[46]", "trn_load_pc[47]", "trn_store_pc[0]", "trn_store_pc[1]",
  "trn_store_pc[28]", "trn_store_pc[29]", "trn_store_pc[30]", "trn_store_pc[31]",
  "trn_store_pc[32]", "trn_store_pc[33]", "trn_store_pc[34]", "trn_store_pc[35]",
  "trn_store_pc[36]", "trn_store_pc[37]", "trn_store_pc[38]", "trn_store_pc[39]",
  "trn_store_pc[40]", "trn_store_pc[41]", "trn_store_pc[42]", "trn_store_pc[43]",
  "trn_store_pc[44]", "trn_store_pc[45]", "trn_store_pc[46]", "trn_store_pc[47]"
]
reason = "the PC hash and tag read pc[27:2] of every dispatch lane and of both training PCs, the AHB-Lite registers keep three written bits, and a transfer is told from idle by HTRANS[1] alone"

[[allow]]
what = "latch"
names = ["u_lockup_*"]
reason = "a DLLx1 lockup latch ends every scan segment and every change of clock domain, for half a cycle of hold margin in shift"

# POWER
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# PLANTED FAULTS
# Each own check of release 1.4 fails on a fault planted in a copy of the project.
# The AHB-Lite error flag of 1.3's fault has no reset in 1.4, so the reset check's fault
# takes the reset off the verdict FIFOs' output valid instead.
[[fault]]
name = "rpl_reset_lost"
patch = "faults/rpl_reset_lost.patch"
command = "make check-reset-1.4"
says = "reset - - FAIL"

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' build/rev14/mdu_top/final.def"
command = "make check-slvt-1.4"
says = "28 FAIL"
needs = ["build/rev14/mdu_top/final.def", "build/spares/mdu_slice/final.def"]

[[fault]]
name = "macro_moved"
build = "python3 faults/move_macro.py build/spares/mdu_slice/placed.def u_forward.u_forward_buffer.u_macro 20000 40000"
command = "make check-floorplans-1.4"
says = "FAIL  halos"
needs = ["build/spares/mdu_slice/placed.def", "build/rev14/mdu_top/final.def", "build/spares/mdu_slice/post_placement.txt", "build/spares/mdu_top/post_placement.txt"]

[[fault]]
name = "chain_open"
build = "python3 faults/cut_scan.py build/spares/mdu_slice/placed.def bist_addr_q[1]"
command = "make check-floorplans-1.4"
says = "FAIL  scan_chains"
needs = ["build/spares/mdu_slice/placed.def", "build/rev14/mdu_top/final.def", "build/spares/mdu_slice/post_placement.txt", "build/spares/mdu_top/post_placement.txt"]

[[fault]]
name = "core_clock_short"
patch = "faults/core_clock_short.patch"
command = "make check-flat-timing-1.4 FLAT_MODES=func FLAT_CORNERS=SS FLAT_TOP_NETLIST=build/rev14/mdu_top/final.v FLAT_TOP_SPEF=build/rev14/mdu_top/final_CORNER.spef FLAT_SLICE_NETLIST=build/spares/mdu_slice/final.v FLAT_SLICE_SPEF=build/spares/mdu_slice/final_CORNER.spef"
says = "0 FAIL ps"
needs = ["build/rev14/mdu_top/final.v", "build/rev14/mdu_top/final_SS.spef", "build/spares/mdu_slice/final.v", "build/spares/mdu_slice/final_SS.spef"]

[[fault]]
name = "bist_fail_stuck"
build = "python3 faults/fail_stuck.py build/spares/mdu_slice/final.v u_check.u_address_bank"
command = "make check-bist-1.4"
says = "stuck:9:40:13:1: status 00000002, expected 02000006"
needs = ["build/rev14/mdu_top/final.v", "build/spares/mdu_slice/final.v"]

# The scan check of 1.3 and 1.4 traces every chain in the netlists before it shifts, so the cut is
# found there, at the net that fed the cut scan input, and the shift is not reached.
[[fault]]
name = "scan_input_cut"
build = "python3 faults/cut_scan.py build/spares/mdu_slice/final.v bist_addr_q[1]"
command = "make check-scan-1.4"
says = "chain 14 is open at net _00992_"
needs = ["build/rev14/mdu_top/final.v", "build/spares/mdu_slice/final.v"]
release = true

[[fault]]
name = "cluster_removed"
build = "python3 faults/remove_cluster.py build/spares/mdu_slice/final.def c08"
command = "make check-spares-1.4 LEVELS=mdu_slice"
says = "spares 28.01 25 FAIL mdu_slice"
needs = ["build/spares/mdu_slice/final.def", "build/spares/mdu_slice/final_SS.spef", "build/spares/mdu_slice/final_FF.spef"]

[[fault]]
name = "spare_unnamed"
build = "LEVEL=mdu_top BUILD_ROOT=build/spares DEF=build/rev14/mdu_top/final.def MUTATION=pin:spare_c20_nand2_0/A:live OUT=build/rev14/mdu_top/final.def openroad -exit -no_splash -threads 4 faults/spare_mutations.tcl"
command = "make check-spares-1.4 LEVELS=mdu_top"
says = "25 FAIL worst reach"
needs = ["build/rev14/mdu_top/final.def", "build/rev14/mdu_top/final_SS.spef", "build/rev14/mdu_top/final_FF.spef", "build/spares/mdu_top/final.def"]

# RELEASE 1.4 METAL-ONLY CHANGE
# The layout is release 1.3's finished top, with pins of design cells moved on the metal and
# via layers alone, so that the AHB-Lite address-phase registers have no reset. The slices are
# timed and streamed in by their release 1.2 views.
[frozen]
start = "$rev13_dir/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.4 is a metal-only change, which keeps every cell of the release 1.3 layout, fill included, where it is"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Eight pins move on five nets, and the router may move neighbours in the crowded strip.
[[goal]]
figure = "nets_rerouted"
max = 100
