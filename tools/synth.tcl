lassign $argv level out_dir
set root [pwd]
source $root/flow/platform.tcl
source $root/flow/$level/design.tcl

# LIBRARIES
# The first library sets the units (ps, fF), and the macros' typical views come last.
set_thread_count $::env(THREADS)
read_liberty [corner_libs SS]
foreach lib $block_libs {
  read_liberty $lib
}
read_liberty $macro_libs
set_dont_use $dont_use_synthesis
read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]
flow_source $rc_script

# SOURCES
read_rtl -top $level -ignore_assertions -unit_per_file $::env(RTL_FILES)
foreach block $hardened_blocks {
  read_rtl -blackbox $block
}

# RULES
# Registers keep their names, polarity and equal copies, so that the RTL check of sign-off
# and the equivalence proof pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high [list $tie_high_cell H] -low [list $tie_low_cell L] -per_port
set_layout_estimate -port_buffer $port_buffer_cell

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $synth_effort -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
