source [file join [pwd] flow common.tcl]
open_stage 6_scan_swap
source $root/flow/$level/place.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density

close_stage 7_global_place
