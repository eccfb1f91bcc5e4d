set corner_pin_width 27.0

set block [ord::get_db_block]
set die [$block getDieArea]

proc port_names {pattern} {
  return [lmap port [get_ports -quiet $pattern] {get_name $port}]
}

set slices {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $hardened_blocks [[$inst getMaster] getName]] >= 0} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend slices [list $inst $index]
  }
}
set slices [lmap item [lsort -integer -index 1 $slices] {lindex $item 0}]

# Each pin of a slice that leaves the unit is matched by a top pin on the die edge, at the
# same place along the edge and on the same layer, so that the wire between them is
# straight and short.
set placed {}
proc mirror_pin {slice pin_name port_name edge} {
  global die placed
  set iterm [$slice findITerm $pin_name]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
    }
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    north {set x [microns $x]; set y [microns [$die yMax]]}
    west {set x 0; set y [microns $y]}
    east {set x [microns [$die xMax]]; set y [microns $y]}
  }
  place_pin -pin_name $port_name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed $port_name
}

# CLUSTER PORTS
# exe<k> and fwd<k> stand straight above the pins of slice k.
set index 0
foreach slice $slices {
  foreach mterm [[$slice getMaster] getMTerms] {
    set name [$mterm getName]
    if {[regexp {^(exe|fwd)_(.*)$} $name -> group rest]} {
      mirror_pin $slice $name $group${index}_$rest north
    }
  }
  incr index
}

# FILL BUS
# The bus enters slice 0 from the west edge and leaves slice 3 at the east edge.
foreach port [port_names fill_in*] {
  mirror_pin [lindex $slices 0] $port $port west
}
foreach port [port_names fill_out*] {
  mirror_pin [lindex $slices end] $port $port east
}

# SOUTH EDGE
# The AHB-Lite port sits in the south-west corner and the TAP in the south-east corner,
# next to their logic. Every other port may go anywhere along the south edge.
set width [microns [$die xMax]]
set regions [dict create \
  south bottom:* \
  south-west bottom:0-$corner_pin_width \
  south-east bottom:[expr {$width - $corner_pin_width}]-$width]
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
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
  }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude top:* -exclude left:* -exclude right:*
