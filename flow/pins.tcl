source [file join [pwd] flow common.tcl]
open_stage 4_grid

source $root/flow/$level/pins.tcl

close_stage 5_pins
