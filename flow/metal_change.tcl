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
lassign [metal_try $change_list] insertions touched
metal_check_base_layers $base
if {![dict size $insertions]} {
  error "metal: $change_list moves no sink"
}
dict for {key entry} $insertions {
  set hop "hop [metal_format [dict get $entry hop]] um, margin [metal_format [metal_margin [dict get $entry hop]]] ps"
  if {[string match "flop *" $key]} {
    puts "metal: $key on [dict get $entry live], data inputs\
      [lmap pair [dict get $entry ends] {metal_pin_name $pair}], $hop"
    if {![llength [dict get $entry launches]]} {
      puts "metal: $key has its output open, so no path starts at it"
    }
    foreach pin [dict get $entry static] {
      lassign $pin inst mterm net
      puts "metal: $inst/$mterm on the scan enable $net, not predicted: static but in shift\
        mode, which sign-off times"
    }
  } else {
    puts "metal: $key on [dict get $entry live], sinks [llength [dict get $entry sinks]], $hop"
  }
}

# SPARE CLOCK GATES
# A used flop behind a spare gate is timed with that gate's enable opened.
set gates [metal_gates_of $insertions]
set opened [metal_open_gates $gates]
set gate_ties [lmap entry $opened {lindex $entry 1}]
if {[llength $opened]} {
  puts "metal: [join [lmap gate $gates {$gate getName}] {, }] opened for the timing"
}

# TIMING OF THE START
if {[llength $opened]} {
  dict for {corner file} [metal_untouched_spefs $gate_ties $start_dir start] {
    read_spef -corner $corner $file
  }
} else {
  foreach corner $repair_corners {
    read_spef -corner $corner $start_dir/final_$corner.spef
  }
}
report_corner_slacks "metal start"
set start [metal_timing $insertions]

# PREDICTION
lassign [metal_predict $change_list $insertions [lsort -unique [concat $touched $gate_ties]] $start_dir] without with
set rows [metal_prediction_rows $insertions $start $without $with]
set out [open $build_dir/metal_prediction.tsv w]
puts $out [join {insertion group pin hop_um margin_ps delay_predicted_ps setup_start_ps
  setup_predicted_ps hold_start_ps hold_predicted_ps} \t]
foreach row $rows {
  lassign $row key group pair hop margin delay setup_start setup hold_start hold
  puts $out [join [list $key $group [metal_pin_name $pair] [metal_format $hop] [metal_format $margin] \
    [metal_format $delay] [metal_format $setup_start] [metal_format $setup] \
    [metal_format $hold_start] [metal_format $hold]] \t]
}
close $out
dict for {key entry} $insertions {
  foreach pair [dict get $entry ends] {
    puts "metal: [metal_pin_name $pair] clock arrival at SS\
      [metal_format [lindex [dict get $with $pair] 3]] ps predicted"
  }
}
metal_check_prediction $insertions $rows
metal_tie_gates $opened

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
set opened [metal_open_gates $gates]
set after [metal_timing $insertions]
metal_tie_gates $opened
if {[llength $opened]} {
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/metal_change.spef
  }
}

# One row for each pin, predicted and extracted.
set out [open $build_dir/metal_pins.tsv w]
puts $out [join {insertion group pin hop_um margin_ps delay_predicted_ps delay_extracted_ps
  setup_predicted_ps setup_extracted_ps hold_predicted_ps hold_extracted_ps} \t]
foreach row $rows {
  lassign $row key group pair hop margin delay setup_start setup hold_start hold
  set entry [dict get $insertions $key]
  puts $out [join [list $key $group [metal_pin_name $pair] [metal_format $hop] [metal_format $margin] \
    [metal_format $delay] [metal_format [metal_delay $entry $group $pair $start $after]] \
    [metal_format $setup] [metal_format [lindex [dict get $after $pair] 1]] \
    [metal_format $hold] [metal_format [lindex [dict get $after $pair] 2]]] \t]
}
close $out

# One row for each group of an entry's pins, worst over the group: the sinks moved, the
# live net's other loads, a spare flop's data inputs and the paths that start at it.
set out [open $build_dir/metal_delays.tsv w]
puts $out [join {insertion group live_net pins hop_um margin_ps delay_predicted_ps
  delay_extracted_ps setup_start_ps setup_predicted_ps setup_extracted_ps hold_start_ps
  hold_predicted_ps hold_extracted_ps} \t]
dict for {key entry} $insertions {
  foreach group {sinks others ends launches} {
    set pairs [dict get $entry $group]
    if {![llength $pairs] && !($group eq "launches" && [string match "flop *" $key])} {
      continue
    }
    set group_rows [lsearch -all -inline -exact -index 1 \
      [lsearch -all -inline -exact -index 0 $rows $key] $group]
    lassign [lmap index {6 7 8 9} {
      metal_format [metal_worst [lmap row $group_rows {lindex $row $index}]]
    }] setup_start setup hold_start hold
    set extracted [lmap pair $pairs {metal_delay $entry $group $pair $start $after}]
    set row [list $key $group [dict get $entry live] [llength $pairs] \
      [metal_format [dict get $entry hop]] [metal_format [metal_margin [dict get $entry hop]]] \
      [metal_format [metal_most [lmap row $group_rows {lindex $row 5}]]] \
      [metal_format [metal_most $extracted]] $setup_start $setup \
      [metal_format [metal_worst [lmap pair $pairs {lindex [dict get $after $pair] 1}]]] \
      $hold_start $hold [metal_format [metal_worst [lmap pair $pairs {lindex [dict get $after $pair] 2}]]]]
    puts $out [join $row \t]
    puts "metal delay: [join $row {  }]"
  }
}
close $out

puts "metal: [metal_check_base_layers $base] cells, none added, removed or moved"
close_stage 13_eco
report_stage metal_change
