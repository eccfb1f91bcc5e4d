source [file join [pwd] flow common.tcl]
set mode $::env(MODE)

# HAND-OFF CONSTRAINTS
# Each mode is written out on the finished layout. The port budgets then name the register
# pin that carries the clock's mean arrival, and the parent reads them without our helpers.
read_views
read_db $build_dir/14_finish.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
set_propagated_clock [all_clocks]
file mkdir $build_dir/sdc
write_sdc -no_timestamp $build_dir/sdc/$mode.sdc
