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
  puts "spare mutations: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# MUTATIONS
# delete:CELL takes a cell out, extra:LIKE:NAME adds a flop beside LIKE on its nets,
# gated:FLOP moves a flop's clock to the nearest clock gate's output, and port:FLOP:PORT
# clocks a flop from an input port.
foreach step [split $::env(MUTATION) ,] {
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
      foreach candidate [$block getInsts] {
        if {![string match ICG* [[$candidate getMaster] getName]]} {
          continue
        }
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
