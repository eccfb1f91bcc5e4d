source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/flow/$level/route.tcl
source $root/eco/eco.tcl
source $root/metal/metal.tcl

# A change on the metal and via layers alone, on the finished database of release 1.2.
# Nothing is buffered, sized or moved afterwards, and the fill stays.
read_corner_views $repair_corners
read_db $::env(START_DB)
read_routed_constraints
set change_list $::env(METAL_CHANGE)
set start_dir [file dirname $::env(START_DB)]
set base [metal_base_layers]

# INSERTIONS
set insertions [metal_try $change_list]
metal_check_base_layers $base
if {![dict size $insertions]} {
  error "metal: $change_list moves no sink"
}
dict for {key entry} $insertions {
  puts "metal: $key on [dict get $entry live], sinks [llength [dict get $entry sinks]]"
}

# TIMING OF THE START
foreach corner $repair_corners {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
report_corner_slacks "metal start"
set start [metal_sink_timing $insertions]

# PREDICTION
set predicted [metal_predict $change_list $insertions]
set out [open $build_dir/metal_prediction.tsv w]
puts $out [join {insertion sink predicted_ps setup_before_ps setup_predicted_ps hold_before_ps} \t]
dict for {key entry} $insertions {
  foreach pair [dict get $entry sinks] {
    lassign [dict get $start $pair] arrival setup hold
    set added [dict get $predicted $pair]
    set left [expr {$setup eq "" ? "" : $setup - $added}]
    puts $out [join [list $key [metal_pin_name $pair] [metal_format $added] [metal_format $setup] \
      [metal_format $left] [metal_format $hold]] \t]
  }
}
close $out

# CHANGE
# As in the flow's global route, M5 stays off the macros' signal pins while the router
# works; the finishing stage takes the obstructions away.
puts "metal: $macro_access_blocked_layer kept off [eco_keep_off_macro_pins] macro pins"
global_route -start_incremental
source $change_list
metal_check_connections
set touched [metal_touched_nets]
foreach name $touched {
  set wire [[metal_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "metal: [llength $metal_moves] pins moved, [llength $metal_new_nets] new nets,\
  [llength $touched] nets to route again"

# ROUTE
eco_route
set violations [metal_route_violations $build_dir/route_drc.rpt]
if {$violations} {
  error "metal: the router left $violations violations ($build_dir/route_drc.rpt)"
}

# EXTRACTED TIMING
eco_extract metal_change
report_corner_slacks "metal after"
set after [metal_sink_timing $insertions]

# The hold columns count the live net's other loads too, which the change lightens.
set out [open $build_dir/metal_delays.tsv w]
puts $out [join {insertion sinks predicted_ps extracted_ps setup_before_ps setup_predicted_ps
  setup_after_ps hold_before_ps hold_after_ps} \t]
dict for {key entry} $insertions {
  set sinks [dict get $entry sinks]
  set both [concat $sinks [dict get $entry others]]
  set predicted_worst [tcl::mathfunc::max {*}[lmap pair $sinks {dict get $predicted $pair}]]
  set extracted_worst [tcl::mathfunc::max {*}[lmap pair $sinks {
    expr {[lindex [dict get $after $pair] 0] - [lindex [dict get $start $pair] 0]}}]]
  set setup_left [metal_worst [lmap pair $sinks {
    set setup [lindex [dict get $start $pair] 1]
    expr {$setup eq "" ? "" : $setup - [dict get $predicted $pair]}}]]
  set row [list $key [llength $sinks] [metal_format $predicted_worst] [metal_format $extracted_worst] \
    [metal_format [metal_worst_of $start $sinks 1]] [metal_format $setup_left] \
    [metal_format [metal_worst_of $after $sinks 1]] [metal_format [metal_worst_of $start $both 2]] \
    [metal_format [metal_worst_of $after $both 2]]]
  puts $out [join $row \t]
  puts "metal delay: [join $row {  }]"
}
close $out

puts "metal: [metal_check_base_layers $base] cells, none added, removed or moved"
close_stage 13_eco
report_stage metal_change
