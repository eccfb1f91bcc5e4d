# Release 1.3 on the finished release 1.2 top: ctrl bit 2 train_dis, its synchronizer into
# the core clock, the training queue's push split and the revision fields, made from spare
# cells on the metal and via layers alone. Each group names the RTL change it implements.
# Nets are named in the 1.2 netlist: wen is _20016_ (write data phase of ctrl) and _20017_ its
# complement, _08699_ the synchronized AHB-Lite reset (high out of reset), _06258_ the core
# reset (high in reset), _08209_ the accepted training event (trn_valid & trn_ready).

# REGISTER BIT
# mdu_ahb_regs: train_dis <= 0 in reset, ahb_wdata[2] on a write of ctrl, else held. The
# spare flop keeps train_dis in its state and gives train_dis_n on QN, so the hold path
# recirculates QN through the AOI22: mux = AOI22(wen, ~wdata2, ~wen, train_dis_n).
# ahb_wdata[2] has no load in 1.2, so a spare buffer beside the pins becomes its port buffer.
metal_new_net rev13_wdata2
metal_connect spare_c01_buf0 A {ahb_wdata[2]}
metal_connect spare_c01_buf0 Y rev13_wdata2

# The port's hold budget is 0 ps and hclk reaches the bit's flop early, so spare gates beside
# the flop pad the data: two buffers, an XOR with the tie-low (a buffer), then a NAND3, a
# NOR2 and an XNOR with the tie-low, each used as an inverter, which give ~wdata2.
metal_new_net rev13_wdata2_pad0
metal_new_net rev13_wdata2_pad1
metal_new_net rev13_wdata2_pad2
metal_new_net rev13_wdata2_pad3
metal_new_net rev13_wdata2_pad4
metal_new_net rev13_wdata2_n
metal_connect spare_c12_buf0 A rev13_wdata2
metal_connect spare_c12_buf0 Y rev13_wdata2_pad0
metal_connect spare_c12_buf1 A rev13_wdata2_pad0
metal_connect spare_c12_buf1 Y rev13_wdata2_pad1
metal_connect spare_c12_xor2 A rev13_wdata2_pad1
metal_connect spare_c12_xor2 Y rev13_wdata2_pad2
foreach pin {A B C} {
  metal_connect spare_c12_nand3 $pin rev13_wdata2_pad2
}
metal_connect spare_c12_nand3 Y rev13_wdata2_pad3
foreach pin {A B} {
  metal_connect spare_c12_nor2_0 $pin rev13_wdata2_pad3
}
metal_connect spare_c12_nor2_0 Y rev13_wdata2_pad4
metal_connect spare_c12_xnor2 A rev13_wdata2_pad4
metal_connect spare_c12_xnor2 Y rev13_wdata2_n

metal_new_net rev13_train_dis_n
metal_new_net rev13_train_mux
metal_connect spare_c12_aoi22 A1 _20016_
metal_connect spare_c12_aoi22 A2 rev13_wdata2_n
metal_connect spare_c12_aoi22 B1 _20017_
metal_connect spare_c12_aoi22 B2 rev13_train_dis_n
metal_connect spare_c12_aoi22 Y rev13_train_mux

# OA21 with A2 left on the tie-low: D = mux & rst_n.
metal_new_net rev13_train_dis_d
metal_connect spare_c12_oa21 A1 rev13_train_mux
metal_connect spare_c12_oa21 B _08699_
metal_connect spare_c12_oa21 Y rev13_train_dis_d
metal_connect spare_c12_ff2 D rev13_train_dis_d
metal_connect spare_c12_ff2 QN rev13_train_dis_n

# READ-BACK
# mdu_ahb_regs: a read of ctrl returns {train_dis, 1'b0, pred_en} and id reads 0x4D445502.
# The 1.2 read mux sums inverted terms per bit: _06185_ is low on a read of id or ctrl
# (read_phase with phase_reg[2:1] = 0), _06180_ is phase_reg[0], _03417_ its complement,
# _20012_ is pred_en.
# Bit 0: the term (_20012_ | ~_06180_) becomes ~(_06180_ & _20012_), so id no longer sets it.
metal_new_net rev13_rdata0_term
metal_connect spare_c12_nand2_0 A _06180_
metal_connect spare_c12_nand2_0 B _20012_
metal_connect spare_c12_nand2_0 Y rev13_rdata0_term
metal_connect _21952_ A1 rev13_rdata0_term
metal_connect _21952_ A2 rev13_rdata0_term

# Bit 1: id sets it, rdata1 = ~(_06190_ & (_06185_ | _06180_)), B2 left on the tie-low.
metal_new_net rev13_rdata1
metal_connect spare_c12_oai22 A1 _06185_
metal_connect spare_c12_oai22 A2 _06180_
metal_connect spare_c12_oai22 B1 _06190_
metal_connect spare_c12_oai22 Y rev13_rdata1
metal_connect rebuffer7214 A rev13_rdata1

# Bit 2: a read of ctrl returns train_dis, rdata2 = net4749 | (read ctrl & train_dis).
metal_new_net rev13_rdata2_term
metal_connect spare_c12_nor3 A _06185_
metal_connect spare_c12_nor3 B _03417_
metal_connect spare_c12_nor3 C rev13_train_dis_n
metal_connect spare_c12_nor3 Y rev13_rdata2_term
metal_new_net rev13_rdata2
metal_connect spare_c12_ao21 A1 rev13_rdata2_term
metal_connect spare_c12_ao21 A2 rev13_rdata2_term
metal_connect spare_c12_ao21 B net4749
metal_connect spare_c12_ao21 Y rev13_rdata2
metal_connect rebuffer7217 A rev13_rdata2

# SYNCHRONIZER
# mdu_ctrl, u_train_dis_sync: two stages on the core reset, reset value 0. Each stage's D is
# NOR2(core reset, previous stage's QN), so the first stage's QN drives only the second.
metal_new_net rev13_sync1_d
metal_new_net rev13_sync1_n
metal_connect spare_c13_nor2_0 A _06258_
metal_connect spare_c13_nor2_0 B rev13_train_dis_n
metal_connect spare_c13_nor2_0 Y rev13_sync1_d
metal_connect spare_c13_ff0 D rev13_sync1_d
metal_connect spare_c13_ff0 QN rev13_sync1_n

metal_new_net rev13_sync2_d
metal_new_net rev13_train_enable
metal_connect spare_c13_nor2_1 A _06258_
metal_connect spare_c13_nor2_1 B rev13_sync1_n
metal_connect spare_c13_nor2_1 Y rev13_sync2_d
metal_connect spare_c13_ff1 D rev13_sync2_d
metal_connect spare_c13_ff1 QN rev13_train_enable

# PUSH SPLIT
# mdu_train: push_queue = push & ~train_dis drives the tail pointer, the count (and so
# trn_ready_q) and the slot gate enables; the violation event and unit_idle keep push.
metal_new_net rev13_push_queue_n
metal_connect spare_c13_nand2_0 A _08209_
metal_connect spare_c13_nand2_0 B rev13_train_enable
metal_connect spare_c13_nand2_0 Y rev13_push_queue_n
metal_new_net rev13_push_queue
metal_connect spare_c13_inv0 A rev13_push_queue_n
metal_connect spare_c13_inv0 Y rev13_push_queue

# Slot 0 and slot 2 gate enables and the count's adder take push_queue.
metal_connect _24064_ A1 rev13_push_queue
metal_connect _24069_ A1 rev13_push_queue
metal_connect _35694_ A rev13_push_queue
# The tail pointer, and slot 1 and 3 gate enables through _24066_, take its complement.
metal_connect _24066_ A rev13_push_queue_n
metal_connect _24099_ A2 rev13_push_queue_n

# IDCODE
# mdu_tap: Capture-DR with IDCODE loads 0x20AC5001, bit 28 now 0 and bit 29 now 1. The
# capture is Capture-DR (_18355_ low) with the instruction 0001: long_dr (_18362_) and not
# ir[3] (_18368_), out of the TAP reset (net11022 low).
metal_new_net rev13_idcode_capture_low
metal_connect spare_c21_nor3 A net11022
metal_connect spare_c21_nor3 B _18355_
metal_connect spare_c21_nor3 C _18368_
metal_connect spare_c21_nor3 Y rev13_idcode_capture_low

# Bit 28: the 1.2 capture default is 1, so the OAI22's clear term _18449_ gains the capture.
metal_new_net rev13_dr28_clear
metal_connect spare_c21_ao21 A1 rev13_idcode_capture_low
metal_connect spare_c21_ao21 A2 _18362_
metal_connect spare_c21_ao21 B _18449_
metal_connect spare_c21_ao21 Y rev13_dr28_clear
metal_connect _34288_ A2 rev13_dr28_clear

# Bit 29: the 1.2 capture default is 0, so the capture sets it: D = ~(_18452_ & ~capture).
metal_new_net rev13_idcode_capture_n
metal_connect spare_c21_nand2_0 A rev13_idcode_capture_low
metal_connect spare_c21_nand2_0 B _18362_
metal_connect spare_c21_nand2_0 Y rev13_idcode_capture_n
metal_new_net rev13_dr29_d
metal_connect spare_c21_nand2_1 A _18452_
metal_connect spare_c21_nand2_1 B rev13_idcode_capture_n
metal_connect spare_c21_nand2_1 Y rev13_dr29_d
metal_connect {u_ctrl.u_tap.dr_shift\[29\]$_DFFE_PP_} D rev13_dr29_d

# SCAN
# Each used flop joins the nearest segment of its own clock. The register bit goes between
# the AHB-Lite error flops of chain 15, and a spare inverter after it keeps that chain's
# polarity. Both stages go in order between u_ssit.written[0] and written[64] of chain 11,
# an even count, so its polarity stays.
metal_connect spare_c12_ff2 SE net6053
metal_connect spare_c12_ff2 SI net838
metal_new_net rev13_scan_train_dis
metal_connect spare_c12_inv1 A rev13_train_dis_n
metal_connect spare_c12_inv1 Y rev13_scan_train_dis
metal_connect {u_ctrl.u_ahb.error_second$_SDFF_PP0_} SI rev13_scan_train_dis

metal_connect spare_c13_ff0 SE net6066
metal_connect spare_c13_ff0 SI _04350_
metal_connect spare_c13_ff1 SE net6066
metal_connect spare_c13_ff1 SI rev13_sync1_n
metal_connect {u_ssit.written\[64\]$_SDFFE_PP0P_} SI rev13_train_enable
