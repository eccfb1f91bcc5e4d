set scan_report_as_library 1
source [file join [pwd] scripts scan_report.tcl]

read_layout $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set min_pin_clearance 10.0
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc limit {key} {
  global level
  set file [open signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp "\\n$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "signoff/$level.limits.toml has no $key"
  }
  return $value
}

proc halo_area {inst} {
  global macro_halo
  set master [$inst getMaster]
  return [expr {([um [$master getWidth]] + 2 * $macro_halo) * ([um [$master getHeight]] + 2 * $macro_halo)}]
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $hardened_blocks [$master getName]] >= 0} {
    lappend blocks $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps included, and kit macros with their halos, over the core less the hardened
# blocks and their halos.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $blocks {
  set core_area [expr {$core_area - [halo_area $inst]}]
}
# A finished layout, such as an ECO's, is judged at its placement: the cells that the clock
# tree and the repairs after placement added to its start are listed in the file that
# UTILIZATION_EXCLUDE names, and are not counted.
set excluded [dict create]
if {[info exists ::env(UTILIZATION_EXCLUDE)] && $::env(UTILIZATION_EXCLUDE) ne ""} {
  set stream [open $::env(UTILIZATION_EXCLUDE)]
  foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
      dict set excluded $name 1
    }
  }
  close $stream
  puts "utilization: [dict size $excluded] cells added after placement are not counted"
}
set cell_area 0.0
foreach inst $cells {
  if {[dict exists $excluded [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [halo_area $inst]}]
}
set used [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($used - $utilization) <= $utilization_tolerance}] \
  [format "%.1f%% against %.1f%% +- %.1f" [expr {100 * $used}] [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}]]

# OUTLINE
if {[info exists aspect_ratio]} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  verdict outline [expr {abs($ratio - $aspect_ratio) < 0.01}] \
    [format "die %.3f x %.3f um, height over width %.3f against %.3f" \
      [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio]
}

# HARDENED BLOCKS
# One row under the north band of port buffers, west to east in the order of their names,
# all in R0, with channels no wider than max_channel. The row stands on a 0.192 um grid
# below the band.
if {[llength $blocks]} {
  set north_band $macro_halo
  if {[info exists north_band_rows]} {
    set north_band [expr {$north_band_rows * $row_height + $macro_halo}]
  }
  set least_gap [expr {round($north_band * $dbu)}]
  set most_gap [expr {$least_gap + round(0.192 * $dbu)}]
  set row [lsort -integer -index 1 [lmap inst $blocks {list $inst [[$inst getBBox] xMin]}]]
  set names [lmap item $row {[lindex $item 0] getName}]
  set faults {}
  if {$names ne [lsort -dictionary $names]} {
    lappend faults "order $names"
  }
  set channels {}
  set previous ""
  foreach item $row {
    set inst [lindex $item 0]
    set box [$inst getBBox]
    set gap [expr {[$core yMax] - [$box yMax]}]
    if {$gap < $least_gap || $gap > $most_gap || [$inst getOrient] ne "R0"} {
      lappend faults "[$inst getName] [format %.3f [um $gap]] um below the core's north edge, not [format %.3f $north_band], or turned"
    }
    if {$previous ne ""} {
      lappend channels [format %.3f [um [expr {[$box xMin] - [$previous xMax]}]]]
      if {[$box yMin] != [$previous yMin]} {
        lappend faults "[$inst getName] out of the row"
      }
    }
    set previous $box
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
  verdict block_row [expr {[llength $faults] == 0 && $widest <= $max_channel}] \
    "blocks $names, channels $channels um of at most $max_channel $faults"
}

# HALOS
# No cell may stand within the halo of a macro or a hardened block.
set intruders {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro [concat $macros $blocks] {
  set box [$macro getBBox]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# PIN FACES
# The signal pins of every kit macro face open core, where their logic stands: no core
# edge and no other macro within min_pin_clearance across the pin face. In front of the
# face a soft blockage as wide as the hold band keeps room for hold buffers.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend sides [expr {$centre - [$box xMin] < [$box xMax] - $centre ? "west" : "east"}]
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "both"}]
}

proc clearance {inst side} {
  global macros blocks core
  set box [$inst getBBox]
  set room [expr {$side eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other [concat $macros $blocks] {
    set near [$other getBBox]
    if {$other eq $inst || [$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "east" && [$near xMin] >= [$box xMax]} {
      set room [expr {min($room, [$near xMin] - [$box xMax])}]
    } elseif {$side eq "west" && [$near xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$near xMax])}]
    }
  }
  return [um $room]
}

set wrong {}
set bands 0
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  if {$side eq "both" || [clearance $macro $side] < $min_pin_clearance} {
    lappend wrong "[$macro getName] [$macro getOrient] pins $side"
    continue
  }
  foreach blockage [$block getBlockages] {
    set band [$blockage getBBox]
    set near [expr {$side eq "east" ? [$band xMin] - [$box xMax] : [$box xMin] - [$band xMax]}]
    if {[$blockage isSoft] && $near >= 0 && [um $near] <= 2 * $macro_halo &&
        [$band yMin] < [$box yMax] && [$band yMax] > [$box yMin] &&
        [um [$band getDX]] >= $hold_band_width - 0.001} {
      incr bands
      break
    }
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  "pin faces closer than $min_pin_clearance um to an edge or a macro: $wrong"
verdict hold_bands [expr {$bands == [llength $macros]}] \
  "$bands of [llength $macros] macros have a hold band"

# MACRO PLACES
set outside {}
set middle [expr {[$die yMax] / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  if {($macro_half eq "north" && [$box yMin] < $middle) || ($macro_half eq "south" && [$box yMax] > $middle)} {
    lappend outside [$macro getName]
  }
}
verdict macro_places [expr {[llength $outside] == 0}] \
  "[llength $macros] macros, outside the $macro_half half: $outside"

# PIN SIDES
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set best ""
  foreach {edge distance} [list \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set plan ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set plan $edge
      break
    }
  }
  if {$plan eq ""} {
    lappend unplanned $name
    continue
  }
  set edge [pin_edge $bterm]
  set box [$bterm getBBox]
  set half [expr {[$box xMin] + [$box xMax] < [$die xMax] ? "west" : "east"}]
  set layer [pin_layer $bterm]
  set layers [expr {$edge in {north south} ? $pin_layers_vertical : $pin_layers_horizontal}]
  lassign [split $plan -] planned_edge planned_half
  if {$edge ne $planned_edge || $layer ni $layers || ($planned_half ne "" && $planned_half ne $half)} {
    lappend misplaced "$name on $edge $half $layer, planned $plan"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unplanned] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4], [llength $unplanned] without a plan [lrange $unplanned 0 4]"

# BLOCK PINS
# Every cluster port of the unit stands level with its slice's pin and on its layer:
# exe<k> and fwd<k> straight above slice k.
if {[llength $blocks]} {
  set skewed {}
  set pairs 0
  foreach inst $blocks {
    regexp {(\d+)\D*$} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
      if {![regexp {^(exe|fwd)_(.*)$} [[$iterm getMTerm] getName] -> group rest]} {
        continue
      }
      set bterm [$block findBTerm $group${index}_$rest]
      incr pairs
      set inner [$iterm getBBox]
      set outer [$bterm getBBox]
      set pitch [[$tech findLayer [pin_layer $bterm]] getPitch]
      if {abs([$inner xMin] + [$inner xMax] - [$outer xMin] - [$outer xMax]) > 4 * $pitch} {
        lappend skewed [$bterm getName]
      }
    }
  }
  verdict block_pins [expr {$pairs > 0 && [llength $skewed] == 0}] \
    "$pairs ports above their slice pins, [llength $skewed] off [lrange $skewed 0 4]"
}

# FILL BUS ORDER
# Bit i of fill_in and of fill_out stand at the same height and on the same layer.
set crossed {}
set fill_bits 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match fill_in_* $name]} {
    continue
  }
  set partner [$block findBTerm [string map {fill_in_ fill_out_} $name]]
  incr fill_bits
  if {[[$bterm getBBox] yMin] != [[$partner getBBox] yMin] || [pin_layer $bterm] ne [pin_layer $partner]} {
    lappend crossed $name
  }
}
verdict fill_order [expr {$fill_bits > 0 && [llength $crossed] == 0}] \
  "$fill_bits bits, [llength $crossed] not level with their partner [lrange $crossed 0 4]"

# SCAN CHAINS
# Chains are traced in the netlist from scan_in[k] to scan_out[k]. Each ends in a lockup
# latch, at this level or inside the last hardened block, and their flop counts lie
# within 5% of each other.
set lengths {}
set faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[catch {trace_chain $chain} elements]} {
    lappend faults $elements
    continue
  }
  lappend lengths [lindex [chain_counts $chain $elements] 0]
  set last [lindex $elements end]
  if {[lindex $last 0] ne "port" || [lindex $last 1] ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at [lindex $last 1]"
  }
  if {[lindex $elements end-1 0] ni {lockup block}} {
    lappend faults "chain $chain has no lockup latch at its end"
  }
}
set spread 100.0
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
}
verdict scan_chains [expr {[llength $lengths] == $scan_chains && [llength $faults] == 0 && $spread <= 5.0}] \
  [format "%d of %d chains traced, %s flops, spread %.1f%% of at most 5%% %s" \
    [llength $lengths] $scan_chains [lsort -unique -integer $lengths] $spread $faults]

# ROUTING LAYERS
# The flow's layers agree with the limits, and no pin or supply wire lies above them.
set top_signal [limit top_layer]
set top_supply [limit top_supply_layer]
set level_of [dict create]
foreach layer [$tech getLayers] {
  dict set level_of [$layer getName] [$layer getRoutingLevel]
}
set high {}
foreach bterm [$block getBTerms] {
  set layer [pin_layer $bterm]
  set bound [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  if {$layer ne "" && [dict get $level_of $layer] > [dict get $level_of $bound]} {
    lappend high "[$bterm getName] on $layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [dict get $level_of $top_supply]} {
        lappend high "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
set supply_pins [lsort -unique [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {pin_layer $bterm} else continue
}]]
verdict routing_layers [expr {$max_routing_layer eq $top_signal && $top_power_layer eq $top_supply &&
    [llength $high] == 0 && $supply_pins eq [list $top_supply]}] \
  "flow $min_routing_layer-$max_routing_layer, supply $top_power_layer, limits $top_signal and $top_supply, supply pins on $supply_pins, [llength $high] above [lrange $high 0 4]"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
