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
# those spares; a sink whose new driver is no spare is a plain reconnection. Each entry
# holds the sinks, and the live net's other loads, whose hold the change can also move.
proc metal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      return $iterm
    }
  }
  return NULL
}

proc metal_live_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ne "CLOCK" && $net ne "NULL" &&
        ![regexp {^spare_c\d+_lo$} [$net getName]]} {
      return $iterm
    }
  }
  return NULL
}

proc metal_insertions {} {
  global metal_moves
  set insertions [dict create]
  foreach move $metal_moves {
    lassign $move inst_name pin old new
    set iterm [metal_iterm $inst_name $pin]
    if {$new eq "" || [metal_is_spare [$iterm getInst]] || [$iterm getIoType] ne "INPUT" ||
        [$iterm getNet] ne [metal_net $new]} {
      continue
    }
    set chain {}
    set live [metal_net $new]
    set driver [metal_driver $live]
    while {$driver ne "NULL" && [metal_is_spare [$driver getInst]]} {
      set chain [linsert $chain 0 [[$driver getInst] getName]]
      set input [metal_live_input [$driver getInst]]
      if {$input eq "NULL"} {
        break
      }
      set live [$input getNet]
      set driver [metal_driver $live]
    }
    set key [expr {[llength $chain] ? [join $chain +] : "reconnect $new"}]
    dict update insertions $key entry {
      dict lappend entry sinks [list $inst_name $pin]
      dict set entry live [$live getName]
    }
  }
  dict for {key entry} $insertions {
    set others {}
    foreach iterm [[metal_net [dict get $entry live]] getITerms] {
      set pair [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      if {[$iterm getIoType] eq "INPUT" && ![metal_is_spare [$iterm getInst]] &&
          $pair ni [dict get $entry sinks]} {
        lappend others $pair
      }
    }
    dict set insertions $key others $others
  }
  return $insertions
}

# A list is sourced once to check its connections and find its insertions, and taken
# back.
proc metal_try {change_list} {
  uplevel #0 [list source $change_list]
  metal_check_connections
  set insertions [metal_insertions]
  metal_take_back
  return $insertions
}

# TIMING AT THE SINKS
# Times in ps. The late arrival of a pin is its arrival at SS, the slow corner.
proc metal_sta_pin {pair} {
  return [sta::db_to_sta_pin [metal_iterm {*}$pair]]
}

proc metal_arrival {pair} {
  return [get_property [metal_sta_pin $pair] arrival_max]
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

proc metal_worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

# Field 0 is the arrival, 1 the setup slack and 2 the hold slack.
proc metal_worst_of {timing pairs field} {
  return [metal_worst [lmap pair $pairs {lindex [dict get $timing $pair] $field}]]
}

# Arrival at SS, setup slack at SS and hold slack at FF of every sink of the insertions,
# and hold at FF of the live nets' other loads.
proc metal_sink_timing {insertions} {
  set timing [dict create]
  dict for {key entry} $insertions {
    foreach pair [dict get $entry sinks] {
      dict set timing $pair [list [metal_arrival $pair] [metal_slack $pair SS max] \
        [metal_slack $pair FF min]]
    }
    foreach pair [dict get $entry others] {
      if {![dict exists $timing $pair]} {
        dict set timing $pair [list "" "" [metal_slack $pair FF min]]
      }
    }
  }
  return $timing
}

proc metal_arrivals {insertions} {
  set arrivals [dict create]
  dict for {key entry} $insertions {
    foreach pair [dict get $entry sinks] {
      dict set arrivals $pair [metal_arrival $pair]
    }
  }
  return $arrivals
}

# The added delay at each sink, from placement estimates of the netlist without and with
# the change, both on the same footing. The change is taken back afterwards.
proc metal_predict {change_list insertions} {
  estimate_parasitics -placement
  set before [metal_arrivals $insertions]
  uplevel #0 [list source $change_list]
  estimate_parasitics -placement
  set after [metal_arrivals $insertions]
  metal_take_back
  set added [dict create]
  dict for {pair arrival} $before {
    dict set added $pair [expr {[dict get $after $pair] - $arrival}]
  }
  return $added
}

proc metal_pin_name {pair} {
  return [join $pair /]
}

proc metal_format {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
