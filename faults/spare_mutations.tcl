# Deliberate test bugs for the spare check: edits of a copied spare layout, one per class
# of failure that the check must report.
set level $::env(LEVEL)
source [file join [pwd] flow platform.tcl]
source [file join [pwd] flow $level design.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "spare mutations: no instance $name"
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_pin {iterm net} {
  set from [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
  puts "spare mutations: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $from to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spare mutations: [$inst getName] has no output"
}

# The net of a cluster's tie cell, made where its output is open
proc tie_net {cluster level} {
  set tie [inst spare_${cluster}_tie$level]
  set pin [output_of $tie]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $::block spare_${cluster}_$level]
  }
  return [$pin getNet]
}

proc design_gates {} {
  set gates {}
  foreach candidate [$::block getInsts] {
    if {[string match ICG* [[$candidate getMaster] getName]] && ![string match spare_* [$candidate getName]]} {
      lappend gates $candidate
    }
  }
  return $gates
}

proc cluster_centre {cluster} {
  set points [lmap cell [$::block getInsts] {
    expr {[string match spare_${cluster}_* [$cell getName]] ? [centre $cell] : [continue]}
  }]
  if {![llength $points]} {
    error "spare mutations: no cluster $cluster"
  }
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# Design clock gates by distance from a cluster's centre, in database units
proc gates_by_distance {cluster} {
  lassign [cluster_centre $cluster] cx cy
  set ranked {}
  foreach gate [design_gates] {
    lassign [centre $gate] x y
    lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $gate]
  }
  return [lsort -integer -index 0 $ranked]
}

# MUTATIONS
# Steps are separated by commas or blanks. delete:CELL takes a cell out, extra:LIKE:NAME
# adds a flop beside LIKE on its nets, gated:FLOP moves a flop's clock to the nearest
# design clock gate's output, and port:FLOP:PORT clocks a flop from an input port.
# gate:CLUSTER:NAME:FLOPS[:TAP[:CELL]] adds a spare clock gate to a cluster with ENA on its
# tie-high and SE on its tie-low, and moves the flops (joined by +) behind it. TAP near
# hangs CLK on the clock net of the nearest design clock gate, far on that of the farthest
# one. CELL defaults to the design gate wrapper's cell.
# pin:CELL/PIN:TO moves a pin to the cluster's tie-high (high) or tie-low (low), to the
# enable of the nearest design clock gate (live), or leaves it open (open).
foreach step [regexp -all -inline {[^\s,]+} $::env(MUTATION)] {
  set fields [split $step :]
  switch -- [lindex $fields 0] {
    delete {
      odb::dbInst_destroy [inst [lindex $fields 1]]
      puts "spare mutations: deleted [lindex $fields 1]"
    }
    extra {
      lassign $fields - like name
      set model [inst $like]
      set new [odb::dbInst_create $block [$model getMaster] $name]
      lassign [$model getLocation] x y
      $new setLocation $x [expr {$y + [[$model getMaster] getHeight]}]
      $new setPlacementStatus PLACED
      foreach pin {D SI SE CLK} {
        [$new findITerm $pin] connect [[$model findITerm $pin] getNet]
      }
      puts "spare mutations: added $name beside $like"
    }
    gated {
      set flop [inst [lindex $fields 1]]
      lassign [centre $flop] fx fy
      set best ""
      set best_distance Inf
      foreach candidate [design_gates] {
        set net [[$candidate findITerm GCLK] getNet]
        if {$net eq "NULL"} {
          continue
        }
        lassign [centre $candidate] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      move_pin [$flop findITerm CLK] $best
    }
    gate {
      lassign $fields - cluster name flops tap cell
      if {$cell eq ""} {
        set stream [open [file join [pwd] rtl lib mdu_clock_gate.sv]]
        regexp {\m(ICG\w+)\s+\w+\s*\(} [read $stream] -> cell
        close $stream
      }
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "spare mutations: no cell $cell"
      }
      set ranked [gates_by_distance $cluster]
      switch -- [expr {$tap eq "" ? "near" : $tap}] {
        near {
          lassign [lindex $ranked 0] distance model
        }
        far {
          lassign [lindex $ranked end] distance model
        }
        default {
          error "spare mutations: unknown tap $tap"
        }
      }
      set gate [odb::dbInst_create $block $master $name]
      set tie [inst spare_${cluster}_tiehi]
      lassign [$tie getLocation] x y
      $gate setLocation $x [expr {$y + [$master getHeight]}]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect [[$model findITerm CLK] getNet]
      [$gate findITerm ENA] connect [tie_net $cluster hi]
      [$gate findITerm SE] connect [tie_net $cluster lo]
      set gclk [odb::dbNet_create $block ${name}_gclk]
      [$gate findITerm GCLK] connect $gclk
      puts [format "spare mutations: added %s (%s) to %s, CLK on %s beside %s at %.2f um" $name $cell $cluster \
        [[[$model findITerm CLK] getNet] getName] [$model getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
      foreach flop [split $flops +] {
        move_pin [[inst $flop] findITerm CLK] $gclk
      }
    }
    pin {
      lassign $fields - pin to
      lassign [split $pin /] name pin_name
      set iterm [[inst $name] findITerm $pin_name]
      regexp {^spare_(c[0-9]+)_} $name -> cluster
      switch -- $to {
        open {
          puts "spare mutations: $pin from [[$iterm getNet] getName] to open"
          $iterm disconnect
        }
        high {
          move_pin $iterm [tie_net $cluster hi]
        }
        low {
          move_pin $iterm [tie_net $cluster lo]
        }
        live {
          move_pin $iterm [[[lindex [gates_by_distance $cluster] 0 1] findITerm ENA] getNet]
        }
        default {
          error "spare mutations: unknown target $to"
        }
      }
    }
    port {
      lassign $fields - flop port
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        error "spare mutations: $port is no input port"
      }
      move_pin [[inst $flop] findITerm CLK] [$bterm getNet]
    }
    default {
      error "spare mutations: unknown step $step"
    }
  }
}
write_def $::env(OUT)
