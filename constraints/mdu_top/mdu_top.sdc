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
# The BIST controller's mode register hands the four SSIT copies to the March test, and the
# spine carries it on to the slices. Its only output is QN, so QN = 1 means BIST is off.
switch $mode {
  func {
    # Functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode runs with the reset synchronizers in circuit.
    set_case_analysis 0 [get_ports test_mode]
    # BIST owns the SSIT copies only in mbist mode, which times that side of the muxes.
    set_case_analysis 1 [get_pins {u_ctrl.u_mbist.bist_mode*/QN}]
  }
  shift {
    # The tester holds test_mode high through shift and capture, bypassing the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # At-speed capture runs with shift off.
    set_case_analysis 0 [get_ports scan_en]
    # The reset ports drive their domains directly in capture, as the tester needs.
    set_case_analysis 1 [get_ports test_mode]
  }
  mbist {
    # The March test runs with shift off.
    set_case_analysis 0 [get_ports scan_en]
    # The March test runs with the reset synchronizers in circuit.
    set_case_analysis 0 [get_ports test_mode]
    # The SSIT copies take the BIST address and data in this mode.
    set_case_analysis 0 [get_pins {u_ctrl.u_mbist.bist_mode*/QN}]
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

proc budget {outside input output patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {$input ne "" && [llength $inputs]} {
    set_input_delay {*}$outside -max $input $inputs
    set_input_delay {*}$outside -min 0 $inputs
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
# registers get one core period and no hold check. The flow treats the two test pins the same way,
# since it leaves them free.
set static_inputs {rst_n hresetn trst_n}
if {$mode eq "flow"} {
  lappend static_inputs scan_en test_mode
}
set_max_delay 1176 -ignore_clock_latency -from [get_ports $static_inputs] -to [all_registers]
set_false_path -hold -from [get_ports $static_inputs] -to [all_registers]

# SCAN
if {$mode eq "shift"} {
  budget $core 4000 4000 {scan_en scan_in* scan_out*}
  # scan_en also reaches the clock gates of the AHB-Lite and TAP registers, so it counts from their clocks too.
  foreach outside [list $fabric $test] {
    set_input_delay {*}$outside -add_delay -max 4000 [get_ports scan_en]
    set_input_delay {*}$outside -add_delay -min 0 [get_ports scan_en]
  }
} else {
  # Scan data moves only in shift mode. In the other modes a chain may start in any clock domain
  # and ends on the falling-edge lockup latch of slice 3, so the scan ports are bounded like asynchronous ports.
  set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 1176 -ignore_clock_latency -to [get_ports scan_out*]
  # No hold check on scan ports outside shift mode, for the same reason.
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to [get_ports scan_out*]

  # A lockup latch passes the chain from one clock domain to the next. Outside shift mode these hops
  # join asynchronous clocks and carry no data, so they get the crossing bound and no hold check.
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
