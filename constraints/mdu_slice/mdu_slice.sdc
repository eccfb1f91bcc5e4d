# CLOCK
# In shift mode the tester drives clk at 10 ns.
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1176
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# bist_mode_q is the spine register that lowers the readies for BIST, and bist_run_q hands the
# two register files to it once a run is accepted. Their only output is QN, so QN = 1 means
# BIST is off.
switch $mode {
  func {
    # Functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
    # BIST owns the register files only in mbist mode, which times that side of the muxes.
    set_case_analysis 1 [get_pins {bist_mode_q*/QN}]
    set_case_analysis 1 [get_pins {bist_run_q*/QN}]
  }
  capture {
    # At-speed capture runs with shift off.
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # The March test runs with shift off.
    set_case_analysis 0 [get_ports scan_en]
    # The register files take the BIST address and data in this mode.
    set_case_analysis 0 [get_pins {bist_mode_q*/QN}]
    set_case_analysis 0 [get_pins {bist_run_q*/QN}]
  }
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ENVIRONMENT
# The slice's timing views are written without the driving cell, which write_timing_model
# would otherwise count into every arc.
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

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

# CLUSTER PORTS
budget $outside 525 525 {exe_st_* exe_ld_* fwd_*}

# FILL BUS
budget $outside 588 588 {fill_in_* fill_out_*}

# SPINE
budget $outside 588 588 {sp_*}
# rst_n reaches every register and clock gate of the slice, so the top delivers it early.
budget $outside 300 "" rst_n

# SCAN
# The lockup latch at the end of each segment opens on the falling edge. Outside shift mode
# scan_out therefore gets a quarter of the period, and scan_in, which the previous slice's
# lockup latch drives, the other three quarters.
if {$mode eq "shift"} {
  budget $outside 4300 "" scan_en
  budget $outside 5800 4200 {scan_in* scan_out*}
} else {
  if {$mode in {flow views}} {
    budget $outside 588 "" scan_en
  }
  budget $outside 882 294 {scan_in* scan_out*}
}
