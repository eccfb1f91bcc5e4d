source [file join [pwd] flow common.tcl]
open_stage 1_floorplan

source $root/flow/$level/macros.tcl

close_stage 2_macros
