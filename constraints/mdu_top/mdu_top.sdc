# CLOCKS
# In shift mode the tester drives all three clocks at 10 ns from one source, so they are timed together.
if {$mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
  set tck_period 10000
} else {
  set clk_period 1176
  set hclk_period 2500
  set tck_period 20000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The BIST controller's mode register lowers the functional readies, and the spine carries it
# on to the slices. Its run register hands the four SSIT copies to the March test once a start
# is accepted. Their only output is QN, so QN = 1 means BIST is off.
#
# Outside shift mode scan_en is held at the SE pins of the top's own flops and clock gates,
# not at the port. The slices' timing model cannot follow a constant on its pins, and the
# timer carries a constant through a register whose data input is constant, as the two upper
# credit bits to each slice are. So the port, the slices' scan_en pins and the SE pins of
# the spine registers that drive the slices stay live, and scan_en is timed there as a core
# clock input (see SCAN).
set shift_enables [get_pins -quiet -filter "full_name !~ g_cluster*u_spine_out*" */SE]
switch $mode {
  func {
    # Functional mode never shifts.
    set_case_analysis 0 $shift_enables
    # Functional mode runs with the reset synchronizers in circuit.
    set_case_analysis 0 [get_ports test_mode]
    # BIST owns the SSIT copies only in mbist mode, which times that side of the muxes.
    set_case_analysis 1 [get_pins {u_ctrl.u_mbist.bist_mode*/QN}]
    set_case_analysis 1 [get_pins {u_ctrl.u_mbist.bist_run*/QN}]
  }
  shift {
    # The tester holds test_mode high through shift and capture, bypassing the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # At-speed capture runs with shift off.
    set_case_analysis 0 $shift_enables
    # The reset ports drive their domains directly in capture, as the tester needs.
    set_case_analysis 1 [get_ports test_mode]
  }
  mbist {
    # The March test runs with shift off.
    set_case_analysis 0 $shift_enables
    # The March test runs with the reset synchronizers in circuit.
    set_case_analysis 0 [get_ports test_mode]
    # The SSIT copies take the BIST address and data in this mode.
    set_case_analysis 0 [get_pins {u_ctrl.u_mbist.bist_mode*/QN}]
    set_case_analysis 0 [get_pins {u_ctrl.u_mbist.bist_run*/QN}]
  }
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SSIT SRAMs have a typical view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test [at_mean_arrival tck]

# Some input bits are read by nothing (low PC bits, AHB-Lite write data above the registers'
# width). Against a reference pin the timer takes such a port for an unconstrained endpoint,
# so it gets its delay against the clock alone.
proc budget {outside input output patterns} {
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {$input ne ""} {
    foreach port [get_ports -quiet -filter "direction == input" $patterns] {
      set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]
      set against [expr {[llength $loads] ? $outside : [lrange $outside 0 1]}]
      set_input_delay {*}$against -max $input $port
      set_input_delay {*}$against -min 0 $port
    }
  }
  if {$output ne "" && [llength $outputs]} {
    set_output_delay {*}$outside -max $output $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# DISPATCH AND STEER
budget $core 640 588 disp_*
budget $core 588 588 steer_*

# CLUSTER PORTS
budget $core 470 470 {exe*_st_* exe*_ld_* fwd*}
budget $core 530 530 rpl*

# COMMIT, FLUSH AND TRAINING
budget $core 588 "" {cmt_* flush_*}
budget $core 588 588 trn_*

# FILL BUS
budget $core 530 530 {fill_in_* fill_out_*}

# AHB-LITE
budget $fabric 1250 1250 ahb_*

# TAP
# tck launches tdo on its falling edge, so tdo gets half of the half period that is left.
budget $test [expr {$tck_period / 2}] [expr {$tck_period / 4}] {tms tdi tdo}

# RESETS
# The reset ports are asynchronous. With test_mode low they reach only their synchronizers, whose
# second stage takes up a first stage that misses recovery or removal. With test_mode high they drive
# their domains directly, and the tester holds them still around capture. In both cases the paths to
# registers get one core period and no hold check. The bound ends on flip-flops only, because a
# lockup latch in the -to list would let the timer go on through it.
set resets [get_ports {rst_n hresetn trst_n}]
set bounded_resets $resets
if {$mode in {shift capture}} {
  set bounded_resets [get_ports {hresetn trst_n}]
}
set_max_delay 1176 -ignore_clock_latency -from $bounded_resets -to [all_registers -edge_triggered]
set_false_path -hold -from $resets -to [all_registers -edge_triggered]

# In shift and capture the tester drives rst_n with the core clock, so there it is timed as a
# core-clock input with its arrival at that clock's mean, and the bound above leaves it out.
# A bound that ignores clock latency would count the latency in the arrival and not in the
# requirement. The tester holds rst_n still around capture, so its budget is only that of a
# tester pin and the board (100 ps).
if {$mode in {shift capture}} {
  set_input_delay {*}$core -max 100 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
}

# STATIC INPUTS IN THE FLOW
# The flow leaves scan_en and test_mode free, so that the shift paths are built and repaired
# with the functional ones. Like the resets, they are bounded by one core period, here on every
# endpoint, since the clock gates' enables and the slices' pins are reached from all three
# clocks. test_mode has no hold check, and scan_en keeps the one of the scan inputs (see SCAN).
# The flow wants an arrival on every input, and a bound from a port without one leaves its
# endpoints unconstrained (the scan flops' SE pins), so all five get an arrival at the core
# clock's mean. The output ports are left out: they see these pins only through the reset and
# test logic (a ready is low in reset), the sign-off modes hold them or leave such paths untimed,
# and a bound from the core clock cannot express tdo's budget on the falling edge of tck.
if {$mode eq "flow"} {
  set static_inputs [get_ports {rst_n hresetn trst_n scan_en test_mode}]
  set_input_delay {*}$core -max 0 $static_inputs
  set_input_delay {*}$core -max 100 [get_ports {rst_n scan_en}]
  set_input_delay {*}$core -min 0 $static_inputs
  set_max_delay 1176 -ignore_clock_latency -from $static_inputs
  set_false_path -hold -from [get_ports {rst_n hresetn trst_n test_mode}]
  set_false_path -from $static_inputs -to [all_outputs]
}

# SCAN
if {$mode eq "shift"} {
  # One tester source drives scan_en and all three clocks in shift, so the pin has one arrival,
  # at the core clock's mean. Registers on the AHB-Lite and TAP trees take it against that too.
  budget $core 4000 4000 {scan_en scan_in* scan_out*}
} else {
  # Scan data moves only in shift mode. In the other modes a chain may start in any clock domain
  # and ends on the falling-edge lockup latch of slice 3, so the scan ports are bounded like
  # asynchronous ports, with no hold check. The inputs get an arrival at the core clock's mean,
  # without which the bound leaves their endpoints unconstrained: the chains' first SI pins and,
  # outside the flow, the slices' scan_en pins and the spine registers' SE pins, which stay live.
  # scan_en is held low there, so its budget is only that of a tester pin and the board.
  set scan_inputs [get_ports {scan_en scan_in*}]
  set_input_delay {*}$core -max 0 [get_ports scan_in*]
  set_input_delay {*}$core -max 100 [get_ports scan_en]
  set_input_delay {*}$core -min 0 $scan_inputs
  # The flow pads their hold 20 ps beyond the others. On these short paths from a port into
  # the first scan flops sign-off's extraction read hold 9 ps below the flow's estimate, and a
  # larger hold margin for every endpoint cost setup.
  if {$mode eq "flow"} {
    set_input_delay {*}$core -min -20 $scan_inputs
  }
  set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 1176 -ignore_clock_latency -to [get_ports scan_out*]
  # No hold check on scan ports outside shift mode, for the same reason. The flow keeps it and
  # repairs it at every register against the core clock's mean, as shift mode checks it. The
  # clocks' edges meet at time zero, so toward the AHB-Lite and TAP registers the hold relation
  # is the one of shift mode too.
  if {$mode ne "flow"} {
    set_false_path -hold -from [get_ports scan_in*]
  }
  set_false_path -hold -to [get_ports scan_out*]

  # A lockup latch passes the chain from one clock domain to the next. Outside shift mode these hops
  # join asynchronous clocks and carry no data, so they get the crossing bound and no hold check.
  # Where a hop stays in one clock, it ends on SI pins and slice 0's scan input, which scan_en
  # low disconnects. The equivalence checks prove it: with scan_en held low, the final netlist of
  # each level equals its synthesized netlist, which has no scan path.
  set lockup_outputs [get_pins -quiet u_lockup_*/Q]
  if {[llength $lockup_outputs]} {
    set_max_delay 1176 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
  }
}

# CROSSINGS INTO CLK
set into_core [get_pins {
  u_ctrl.u_pred_en_sync.sync_stage1*/D
  u_ctrl.u_cnt_clear_xfer.u_request_sync.sync_stage1*/D
  u_ctrl.u_ahb_start_xfer.u_request_sync.sync_stage1*/D
  u_ctrl.u_tap_start_xfer.u_request_sync.sync_stage1*/D
  u_ctrl.u_ahb_snapshot.u_ack_sync.sync_stage1*/D
  u_ctrl.u_tap_snapshot.u_ack_sync.sync_stage1*/D
}]
# First stages of the synchronizers from the AHB-Lite and TAP clocks. The bound keeps the
# settling time of each first stage near a whole core cycle, and hold does not apply across the clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {hclk tck}] -to $into_core
set_false_path -hold -from [get_clocks {hclk tck}] -to $into_core

# CROSSINGS INTO HCLK
set into_fabric [get_pins {
  u_ctrl.u_cnt_clear_xfer.u_ack_sync.sync_stage1*/D
  u_ctrl.u_ahb_start_xfer.u_ack_sync.sync_stage1*/D
  u_ctrl.u_ahb_snapshot.u_toggle_sync.sync_stage1*/D
  u_ctrl.u_ahb_snapshot.dst_data*/D
}]
# Synchronizer first stages, and the held counter and status word that the synchronized toggle
# lets into dst_data. The word is still for many core cycles around each toggle.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $into_fabric
set_false_path -hold -from [get_clocks clk] -to $into_fabric

# CROSSINGS INTO TCK
set into_test [get_pins {
  u_ctrl.u_tap_start_xfer.u_ack_sync.sync_stage1*/D
  u_ctrl.u_tap_snapshot.u_toggle_sync.sync_stage1*/D
  u_ctrl.u_tap_snapshot.dst_data*/D
}]
# Synchronizer first stages, and the held BIST status word behind the synchronized toggle.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $into_test
set_false_path -hold -from [get_clocks clk] -to $into_test
