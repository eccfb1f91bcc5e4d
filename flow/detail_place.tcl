source [file join [pwd] flow common.tcl]
open_stage 8_scan_stitch
source $root/flow/$level/place.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# A level that sets keep_port_buffers holds them through the later repairs, which otherwise
# take out the buffer of a port that drives logic close by. The buffer may also be one that
# the timing-driven placement put there before.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      $buffer setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers: $kept kept through the repairs"
}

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
