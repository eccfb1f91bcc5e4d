source [file join [pwd] flow common.tcl]
open_stage 8_scan_stitch
source $root/flow/$level/place.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# REPAIR
# Slew, load and fan-out first, which also builds the scan enable trees, then setup.
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_flow

close_stage 9_detail_place
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $build_dir/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
