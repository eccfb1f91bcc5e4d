set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_name $port}]
}

# MACRO SPAN
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]]
set inner_left [tcl::mathfunc::max {*}[lmap box $macro_boxes {
  expr {[$box xMax] < [$die xMax] / 2 ? [$box xMax] : 0}}]]
set inner_right [tcl::mathfunc::min {*}[lmap box $macro_boxes {
  expr {[$box xMin] > [$die xMax] / 2 ? [$box xMin] : [$die xMax]}}]]

# FILL BAND
# fill_in enters the west edge and fill_out leaves the east edge at the same height and
# on the same layer, bit by bit, so each bit crosses the slice straight. Bits alternate
# between M4 and M6 and climb from the band's foot. The band sits halfway between the
# core's foot and the macros, clear of their pin faces, and avoids the M6 straps.
set fill_in [concat [port_names fill_in_valid] [lsort -dictionary [port_names fill_in_data*]]]
set fill_out [concat [port_names fill_out_valid] [lsort -dictionary [port_names fill_out_data*]]]
if {[llength $fill_in] != [llength $fill_out]} {
  error "fill_in and fill_out differ in width"
}

proc free_tracks {layer_name} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  set tracks {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$y > $low - 2 * $pitch && $y < $high + 2 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $y
    }
  }
  return [list $pitch [lsort -integer $tracks]]
}

set fill_layers $pin_layers_horizontal
foreach layer $fill_layers {
  lassign [free_tracks $layer] pitch($layer) tracks($layer)
  set last($layer) -1000000
}
set band_height [expr {[llength $fill_in] * [tcl::mathfunc::max {*}[lmap layer $fill_layers {set pitch($layer)}]]}]
set band_bottom [expr {([$core yMin] + $macro_bottom - [dbu $macro_halo]) / 2 - $band_height / 2}]

set previous $band_bottom
set fill_places {}
for {set bit 0} {$bit < [llength $fill_in]} {incr bit} {
  set layer [lindex $fill_layers [expr {$bit % 2}]]
  set floor [expr {max($previous + 1, $last($layer) + 2 * $pitch($layer))}]
  set index [lsearch -integer -sorted -bisect $tracks($layer) $floor]
  if {$index < 0 || [lindex $tracks($layer) $index] < $floor} {
    incr index
  }
  set y [lindex $tracks($layer) $index]
  lappend fill_places $layer $y
  set last($layer) $y
  set previous $y
}
if {$previous >= $macro_bottom - [dbu $macro_halo]} {
  error "fill band reaches the macros"
}

foreach in_port $fill_in out_port $fill_out {layer y} $fill_places {
  place_pin -pin_name $in_port -layer $layer -location [list 0 [microns $y]] -force_to_die_boundary
  place_pin -pin_name $out_port -layer $layer -location [list [microns [$die xMax]] [microns $y]] \
    -force_to_die_boundary
}

# EDGES
# The cluster ports go to the north edge between the macros, where the window and the
# datapath sit. The spine and scan ports go to the south edge.
set width [microns [$die xMax]]
set half [expr {$width / 2}]
set regions [dict create \
  north top:[microns $inner_left]-[microns $inner_right] \
  south bottom:* \
  south-west bottom:0-$half \
  south-east bottom:$half-$width]
set placed [concat $fill_in $fill_out]
foreach {pattern edge} $pin_edges {
  if {![dict exists $regions $edge]} {
    continue
  }
  set names {}
  foreach name [port_names $pattern] {
    if {[lsearch -exact $placed $name] < 0} {
      lappend names $name
      lappend placed $name
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude left:* -exclude right:*
