# METAL-ONLY CHANGES
# A change list calls metal_new_net, metal_connect and metal_disconnect, and nothing else
# that edits the database. Every move of a pin is recorded, so that a list can be tried,
# timed and taken back before it is made for good.

set metal_moves {}
set metal_new_nets {}

proc metal_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc metal_iterm {inst_name pin} {
  set iterm [[metal_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    error "metal: no signal pin $inst_name/$pin"
  }
  return $iterm
}

proc metal_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc metal_is_spare {inst} {
  return [regexp {^spare_c\d+_} [$inst getName]]
}

proc metal_new_net {name} {
  global metal_new_nets
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
  lappend metal_new_nets $name
}

# The spares are don't-touch, and the database refuses to connect or disconnect a pin of
# a don't-touch cell or net, so the flag is lifted for the move alone.
proc metal_move {iterm net} {
  global metal_moves
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [lsort -unique [list $inst $old $net]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend metal_moves [list [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "" : [$old getName]}] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}

proc metal_connect {inst pin net} {
  set iterm [metal_iterm $inst $pin]
  set target [metal_net $net]
  if {[$iterm getNet] eq $target} {
    error "metal: $inst/$pin is on $net already"
  }
  metal_move $iterm $target
}

proc metal_disconnect {inst pin} {
  set iterm [metal_iterm $inst $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "metal: $inst/$pin is open already"
  }
  metal_move $iterm NULL
}

# Every pin goes back to its first net, last move first, and the new nets go.
proc metal_take_back {} {
  global metal_moves metal_new_nets
  foreach move [lreverse $metal_moves] {
    lassign $move inst pin old new
    set iterm [metal_iterm $inst $pin]
    metal_move $iterm [expr {$old eq "" ? "NULL" : [metal_net $old]}]
  }
  foreach name $metal_new_nets {
    odb::dbNet_destroy [metal_net $name]
  }
  set metal_moves {}
  set metal_new_nets {}
}

proc metal_touched_nets {} {
  global metal_moves
  set names {}
  foreach move $metal_moves {
    foreach name [lrange $move 2 3] {
      if {$name ne "" && [[ord::get_db_block] findNet $name] ne "NULL"} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

# CHECKS
# After a list, every touched net that has loads has exactly one driver, every new net
# drives something, and no input of a touched cell is left open.
proc metal_check_connections {} {
  global metal_moves metal_new_nets
  set faults {}
  foreach name [metal_touched_nets] {
    set net [metal_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 1} {
      lappend faults "$name has $drivers drivers"
    } elseif {$loads > 0 && $drivers == 0} {
      lappend faults "$name has no driver"
    } elseif {$loads == 0 && $name in $metal_new_nets} {
      lappend faults "new net $name drives nothing"
    }
  }
  foreach name [lsort -unique [lmap move $metal_moves {lindex $move 0}]] {
    foreach iterm [[metal_inst $name] getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT" &&
          [$iterm getNet] eq "NULL"} {
        lappend faults "$name/[[$iterm getMTerm] getName] is open"
      }
    }
  }
  if {[llength $faults]} {
    error "metal: [llength $faults] faults in the connections: [lrange $faults 0 9]"
  }
}

# Master, place, orientation and status of every cell, fill and taps included.
proc metal_base_layers {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc metal_check_base_layers {before} {
  set after [metal_base_layers]
  set faults {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $cell} {
      lappend faults "$name changed from {$cell} to {[dict get $after $name]}"
    }
  }
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  if {[llength $faults]} {
    error "metal: [llength $faults] cells differ from the start: [lrange $faults 0 9]"
  }
  return [dict size $after]
}

proc metal_route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# INSERTIONS
# A sink is a pin of a cell other than a spare that a list moved to another net. Its
# insertion is the chain of spares back from its new driver to the live net, named by
# those spares; a sink whose new driver is no spare is a plain reconnection. A spare flop
# whose data input leaves its tie net is an entry of its own. Its data inputs end paths
# and its outputs start them, so a sink behind a spare flop belongs to the flop. Each
# entry also holds the live net's other loads, whose setup and hold the change moves too.
proc metal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      return $iterm
    }
  }
  return NULL
}

proc metal_is_flop {inst} {
  return [expr {[metal_is_spare $inst] && [[$inst getMaster] isSequential]}]
}

proc metal_is_tie {net} {
  return [regexp {^spare_c\d+_(lo|hi)$} [$net getName]]
}

proc metal_pair {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc metal_live_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ne "CLOCK" && $net ne "NULL" &&
        ![metal_is_tie $net]} {
      return $iterm
    }
  }
  return NULL
}

# The chain of spares that drives a net, nearest the live net first, the live net, the
# chain's pin on the live net and the live net's driver. A spare flop ends the chain.
proc metal_trace {net} {
  set chain {}
  set entry NULL
  set driver [metal_driver $net]
  while {$driver ne "NULL" && [metal_is_spare [$driver getInst]] &&
         ![metal_is_flop [$driver getInst]]} {
    set chain [linsert $chain 0 [[$driver getInst] getName]]
    set input [metal_live_input [$driver getInst]]
    if {$input eq "NULL"} {
      break
    }
    set entry $input
    set net [$input getNet]
    set driver [metal_driver $net]
  }
  return [list $chain $net $entry $driver]
}

proc metal_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The hop in um: Manhattan distance from the live net's driver pin, or its input port, to
# the pin of the spare (or, for a plain reconnection, of the sink) on the live net.
proc metal_hop {net iterm} {
  set from [metal_driver $net]
  if {$from eq "NULL"} {
    set from [lindex [$net getBTerms] 0]
  }
  if {$from eq ""} {
    return ""
  }
  lassign [metal_center $from] x0 y0
  lassign [metal_center $iterm] x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

proc metal_other_loads {net skip} {
  set others {}
  foreach iterm [$net getITerms] {
    set pair [metal_pair $iterm]
    if {[$iterm getIoType] eq "INPUT" && ![metal_is_spare [$iterm getInst]] && $pair ni $skip} {
      lappend others $pair
    }
  }
  return $others
}

proc metal_driver_pair {net} {
  set driver [metal_driver $net]
  return [expr {$driver eq "NULL" ? "" : [metal_pair $driver]}]
}

proc metal_insertions {} {
  global metal_moves
  set insertions [dict create]
  set flops {}
  foreach move $metal_moves {
    lassign $move inst_name pin old new
    set iterm [metal_iterm $inst_name $pin]
    if {[metal_is_flop [$iterm getInst]]} {
      lappend flops $inst_name
      continue
    }
    if {$new eq "" || [metal_is_spare [$iterm getInst]] || [$iterm getIoType] ne "INPUT" ||
        [$iterm getNet] ne [metal_net $new]} {
      continue
    }
    lassign [metal_trace [metal_net $new]] chain live entry driver
    if {$driver ne "NULL" && [metal_is_flop [$driver getInst]]} {
      lappend flops [[$driver getInst] getName]
      continue
    }
    set key [expr {[llength $chain] ? [join $chain +] : "reconnect $new"}]
    set hop [metal_hop $live [expr {$entry eq "NULL" ? $iterm : $entry}]]
    dict update insertions $key record {
      dict lappend record sinks [list $inst_name $pin]
      dict set record live [$live getName]
      dict set record driver [metal_driver_pair $live]
      if {![dict exists $record hop] || ($hop ne "" && $hop > [dict get $record hop])} {
        dict set record hop $hop
      }
    }
  }
  dict for {key record} $insertions {
    dict set insertions $key others \
      [metal_other_loads [metal_net [dict get $record live]] [dict get $record sinks]]
    dict set insertions $key ends {}
    dict set insertions $key launches {}
  }

  foreach name [lsort -unique $flops] {
    set record [dict create sinks {} live "" driver "" hop "" others {} ends {} launches {} static {}]
    foreach iterm [[metal_inst $name] getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        if {[metal_is_tie $net]} {
          continue
        }
        # The scan enable is static in every mode but shift, where one tester clock drives
        # all three, so the flow constraints cannot time its hold into an hclk or tck flop.
        # Sign-off judges it in shift mode.
        if {[[$iterm getMTerm] getName] eq "SE"} {
          dict lappend record static [list {*}[metal_pair $iterm] [$net getName]]
          continue
        }
        dict lappend record ends [metal_pair $iterm]
        lassign [metal_trace $net] chain live entry driver
        set hop [metal_hop $live [expr {$entry eq "NULL" ? $iterm : $entry}]]
        if {[dict get $record hop] eq "" || ($hop ne "" && $hop > [dict get $record hop])} {
          dict set record hop $hop
        }
        dict set record live [$live getName]
        dict set record driver [metal_driver_pair $live]
        dict set record others [concat [dict get $record others] [metal_other_loads $live {}]]
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict lappend record launches [metal_pair $iterm]
      }
    }
    dict set insertions "flop $name" $record
  }
  return $insertions
}

# A list is sourced once to check its connections and find its insertions and the nets
# it touches, and taken back.
proc metal_try {change_list} {
  uplevel #0 [list source $change_list]
  metal_check_connections
  set insertions [metal_insertions]
  set touched [metal_touched_nets]
  metal_take_back
  return [list $insertions $touched]
}

# TIMING
# Times in ps. The late arrival of a pin is its arrival at SS, the slow corner.
proc metal_sta_pin {pair} {
  return [sta::db_to_sta_pin [metal_iterm {*}$pair]]
}

proc metal_arrival {pair} {
  set arrival [get_property [metal_sta_pin $pair] arrival_max]
  return [expr {abs($arrival) > 1e6 ? "" : $arrival}]
}

# Worst slack of the paths through a pin at one corner, or an empty string if none is
# timed. The timer's own property, worst over the corners, tells first whether any path
# is timed, because the report refuses a pin without one.
proc metal_slack {pair corner side} {
  set pin [metal_sta_pin $pair]
  if {abs([get_property $pin slack_$side]) > 1e6} {
    return ""
  }
  sta::with_output_to_variable text {
    report_checks -through $pin -scenes $corner -path_delay $side -format end -digits 3
  }
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

# Clock arrival at SS at the flop whose data input ends a path, read from the capture
# side of that path.
proc metal_clock_arrival {pair} {
  if {[metal_slack $pair SS max] eq ""} {
    return ""
  }
  sta::with_output_to_variable text {
    report_checks -to [metal_sta_pin $pair] -scenes SS -path_delay max -format json
  }
  set capture [string first {"target_clock_path"} $text]
  if {$capture >= 0 && [regexp -start $capture \
      "\"pin\": \"[lindex $pair 0]/\[^\"\]+\",\[^\}\]*\"arrival\": (\[-0-9.e+\]+)" $text -> seconds]} {
    return [expr {$seconds * 1e12}]
  }
  return ""
}

proc metal_worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc metal_most {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

# Arrival, setup slack at SS and hold slack at FF of every pin of the entries, with the
# clock arrival at a flop's data inputs and the arrival at each live net's driver.
proc metal_timing {insertions} {
  set timing [dict create]
  dict for {key entry} $insertions {
    foreach group {sinks others ends launches} {
      foreach pair [dict get $entry $group] {
        if {![dict exists $timing $pair]} {
          dict set timing $pair [list [metal_arrival $pair] [metal_slack $pair SS max] \
            [metal_slack $pair FF min] [expr {$group eq "ends" ? [metal_clock_arrival $pair] : ""}]]
        }
      }
    }
    set driver [dict get $entry driver]
    if {$driver ne "" && ![dict exists $timing $driver]} {
      dict set timing $driver [list [metal_arrival $driver] "" "" ""]
    }
  }
  return $timing
}

# SPARE CLOCK GATES
# The timer takes a clock gate whose enable is tied high as a constant and gives the flops
# behind it no rising edge, though the gate always passes the clock. Where a list uses a
# spare flop behind a spare gate, that gate's enable is opened in memory for the timing and
# tied again before the change is made and before the database is written; the tie net is
# then read like a touched tie net, the enable an inner node of its wire.
proc metal_spare_gate {flop_name} {
  set net [[[metal_inst $flop_name] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [metal_driver $net]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || ![metal_is_spare $gate]} {
    return ""
  }
  return $gate
}

proc metal_gates_of {insertions} {
  set gates {}
  dict for {key entry} $insertions {
    if {[string match "flop *" $key]} {
      set gate [metal_spare_gate [lindex $key 1]]
      if {$gate ne "" && $gate ni $gates} {
        lappend gates $gate
      }
    }
  }
  return $gates
}

proc metal_open_gates {gates} {
  set opened {}
  foreach gate $gates {
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL" || ![metal_is_tie $net]} {
      error "metal: [$gate getName]/ENA is not on a tie net"
    }
    lappend opened [list $gate [$net getName] [$gate isDoNotTouch]]
    $gate setDoNotTouch 0
    $enable disconnect
  }
  return $opened
}

proc metal_tie_gates {opened} {
  foreach entry $opened {
    lassign $entry gate net protected
    [$gate findITerm ENA] connect [metal_net $net]
    $gate setDoNotTouch $protected
  }
}

# PARASITICS FOR THE PREDICTION
# The touched nets are estimated from the placement and every other net keeps the start's
# extraction. A copy of the start's parasitics without the touched nets is read over the
# estimates, because the timer keeps what it has for a net that the file lacks. A tie net
# stays in the copy, because the estimate passes tie nets by and the timer stops on a net
# without parasitics. A pin that has left it becomes an inner node of its wire, so that
# the other pins stay joined to the tie cell.
proc metal_spef_name {names token} {
  return [expr {[dict exists $names $token] ? [dict get $names $token] : [string map {\\ {}} $token]}]
}

proc metal_untouched_spef {source target nets} {
  set dropped [dict create]
  set ties [dict create]
  set unrouted [dict create]
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    # A net without wires, such as an unread input port's, may still stand in the file
    # with its pin alone, and must go too, or it keeps no path to a new load.
    if {[$net getWire] eq "NULL"} {
      dict set unrouted $name 1
      continue
    }
    if {[metal_is_tie $net]} {
      dict set ties $name [lmap iterm [$net getITerms] {string map {\\ {}} [join [metal_pair $iterm] :]}]
    } else {
      dict set dropped $name 1
    }
  }
  set names [dict create]
  set found 0
  set mode copy
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {$mode eq "skip"} {
      if {$line eq "*END"} {
        set mode copy
      }
      continue
    }
    if {$mode eq "tie"} {
      if {$line eq "*END"} {
        set mode copy
      } elseif {[regexp {^\*I (\S+):(\S+) } $line -> inst pin]} {
        if {"[metal_spef_name $names $inst]:$pin" ni $pins} {
          dict set gone $inst:$pin $net_token:[expr {900000 + [dict size $gone]}]
          continue
        }
      } else {
        set line [join [lmap token [split $line] {
          if {[dict exists $gone $token]} {dict get $gone $token} else {set token}
        }]]
      }
      puts $out $line
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net_token]} {
      set name [metal_spef_name $names $net_token]
      if {[dict exists $dropped $name]} {
        set mode skip
        incr found
        continue
      }
      if {[dict exists $unrouted $name]} {
        set mode skip
        continue
      }
      if {[dict exists $ties $name]} {
        set mode tie
        set pins [dict get $ties $name]
        set gone [dict create]
        incr found
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$found != [dict size $dropped] + [dict size $ties]} {
    error "metal: $source holds $found of the [expr {[dict size $dropped] + [dict size $ties]}]\
      routed nets that the list touches"
  }
}

proc metal_estimate {spefs} {
  estimate_parasitics -placement
  dict for {corner file} $spefs {
    read_spef -corner $corner $file
  }
}

# PREDICTION
# The entries are timed without and with the change on the same parasitics, and the
# change is taken back. Pins move only on plain estimates, because once a file has been
# read the timer refuses to estimate a net again that has gained a pin.
proc metal_untouched_spefs {touched start_dir state} {
  global build_dir repair_corners
  set spefs [dict create]
  foreach corner $repair_corners {
    set file $build_dir/metal_untouched_${state}_$corner.spef
    metal_untouched_spef $start_dir/final_$corner.spef $file $touched
    dict set spefs $corner $file
  }
  return $spefs
}

proc metal_predict {change_list insertions touched start_dir} {
  metal_estimate [metal_untouched_spefs $touched $start_dir without]
  set before [metal_timing $insertions]
  estimate_parasitics -placement
  uplevel #0 [list source $change_list]
  metal_estimate [metal_untouched_spefs $touched $start_dir with]
  set after [metal_timing $insertions]
  estimate_parasitics -placement
  metal_take_back
  estimate_parasitics -placement
  return [list $before $after]
}

# A pin timed at the start keeps its extracted slack, moved by what the change moves
# between the two estimates. A path that the change makes, as at a spare flop, is
# predicted by the estimate with the change.
proc metal_predicted {start before after pair field} {
  set now [lindex [dict get $after $pair] $field]
  set was [lindex [dict get $before $pair] $field]
  set base [lindex [dict get $start $pair] $field]
  if {$now eq "" || $was eq "" || $base eq ""} {
    return $now
  }
  return [expr {$base + $now - $was}]
}

# Delay that the change puts before a pin: at a sink or load, the difference of its late
# arrivals, and at a flop's data input, its arrival less the live net driver's.
proc metal_delay {entry group pair without with} {
  set arrival [lindex [dict get $with $pair] 0]
  if {$group eq "launches" || $arrival eq ""} {
    return ""
  }
  if {$group eq "ends"} {
    set driver [dict get $entry driver]
    set from [expr {$driver eq "" ? "" : [lindex [dict get $with $driver] 0]}]
  } else {
    set from [lindex [dict get $without $pair] 0]
  }
  return [expr {$from eq "" ? "" : $arrival - $from}]
}

# MARGINS
# Slacks in ps, hops in um. A short hop keeps the 10 ps of predicted slack that a change
# cannot be repaired without, since predictions there came within 3 ps. A spare more than
# metal_long_hop from the live net's driver hangs on a long new wire, which the estimate
# gives too much delay, so the prediction is optimistic for hold at the far end by about
# 0.25 ps/um: on the release 1.2 top, hops of 45 to 142 um extracted 7 to 35 ps less hold
# at the flop's D than predicted. The long margin keeps the short one on top of that.
set metal_long_hop 25.0
set metal_short_hop_margin 10.0
set metal_long_hop_margin_per_um 0.25

proc metal_margin {hop} {
  global metal_long_hop metal_short_hop_margin metal_long_hop_margin_per_um
  if {$hop eq "" || $hop <= $metal_long_hop} {
    return $metal_short_hop_margin
  }
  return [expr {$metal_short_hop_margin + $metal_long_hop_margin_per_um * $hop}]
}

# One row a pin: entry, group, pin, hop, margin, predicted delay, and setup at SS and hold
# at FF at the start and predicted.
proc metal_prediction_rows {insertions start before after} {
  set rows {}
  dict for {key entry} $insertions {
    set hop [dict get $entry hop]
    foreach group {sinks others ends launches} {
      foreach pair [dict get $entry $group] {
        lappend rows [list $key $group $pair $hop [metal_margin $hop] \
          [metal_delay $entry $group $pair $before $after] \
          [lindex [dict get $start $pair] 1] [metal_predicted $start $before $after $pair 1] \
          [lindex [dict get $start $pair] 2] [metal_predicted $start $before $after $pair 2]]
      }
    }
  }
  return $rows
}

# Nothing is repaired after a metal-only change, so the list is refused before it is made
# when a predicted slack is under its margin, or when a path that it makes at a spare flop
# is not timed.
proc metal_check_prediction {insertions rows} {
  set faults {}
  dict for {key entry} $insertions {
    if {[string match "flop *" $key] && ![llength [dict get $entry ends]]} {
      lappend faults "[lindex $key 1] is used, but no data input is on a live net"
    }
  }
  foreach row $rows {
    lassign $row key group pair hop margin delay setup_start setup hold_start hold
    set name [metal_pin_name $pair]
    if {($group eq "ends" && ($setup eq "" || $hold eq "")) ||
        ($group eq "launches" && $setup eq "" && $hold eq "")} {
      lappend faults "$name ($key) has no timed path with the change"
      continue
    }
    foreach side {setup hold} corner {SS FF} slack [list $setup $hold] {
      if {$slack ne "" && $slack < $margin} {
        lappend faults [format "%s (%s) %s slack %.1f ps at %s predicted, margin %.1f ps for a hop of %s um" \
          $name $key $side $slack $corner $margin [metal_format $hop]]
      }
    }
  }
  foreach fault $faults {
    puts "metal: refused: $fault"
  }
  if {[llength $faults]} {
    error "metal: [llength $faults] predictions refuse the list, nothing was changed: [lindex $faults 0]"
  }
}

proc metal_pin_name {pair} {
  return [join $pair /]
}

proc metal_format {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
