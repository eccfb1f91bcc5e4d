source [file join [pwd] flow common.tcl]

read_views
read_verilog $build_dir/synth.v
link_design $level
read_constraints

source $root/flow/$level/floorplan.tcl
source $tracks_script

close_stage 1_floorplan
