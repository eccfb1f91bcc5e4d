source [file join [pwd] flow common.tcl]
set corner $::env(CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# ABSTRACT
# Every layer that the block uses is closed over its whole area, so the top routes over
# it on M7 alone and reaches it only at its pins.
if {$corner eq "LEF"} {
  read_db $build_dir/14_finish.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# TIMING MODEL
# One corner a session, because with several loaded every model takes the slow corner's
# clock-to-output. set_driving_cell is made a no-op while the constraints are read, since
# its slow-library delay would otherwise go into every arc.
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/14_finish.odb
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build_dir/final_$corner.spef
report_clock_latency
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
