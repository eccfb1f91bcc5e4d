source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
set corner $::env(CORNER)

# VIEWS
# One corner a session, because with several loaded every model takes the slow corner's
# clock-to-output. A hardened block inside is timed by its own model at the same corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs [block_corner_libs $corner]] {
  read_liberty $lib
}
read_db $build_dir/14_finish.odb

# CONSTRAINTS
# set_driving_cell is made a no-op while the constraints are read, since its slow-library
# delay would otherwise go into every arc.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build_dir/final_$corner.spef

# MODEL
report_clock_latency
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
