set ssit_pair_gap 16.2

set block [ord::get_db_block]
set core [$block getCoreArea]

# The last number in a name is the lane or cluster.
proc index_of {name} {
  regexp {(\d+)\D*$} $name -> index
  return $index
}

set slices {}
set ssits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $hardened_blocks [$master getName]] >= 0} {
    lappend slices [list $inst [index_of [$inst getName]]]
  } elseif {[$master isBlock]} {
    lappend ssits [list $inst [index_of [$inst getName]]]
  }
}
set slices [lmap item [lsort -integer -index 1 $slices] {lindex $item 0}]
set ssits [lmap item [lsort -integer -index 1 $ssits] {lindex $item 0}]

# SLICES
# Slice k serves cluster k and stands k-th from the west, between the bands of the fill
# bus's port buffers and under the band of the cluster ports' buffers. All four keep R0, so
# that the fill pins of neighbours face each other at one height, their north pins line up
# with the top's and their spine pins face the strip.
set x_grid [dbu 0.432]
set y_grid [dbu 0.192]
set slice_master [[lindex $slices 0] getMaster]
set pitch [expr {int(ceil(double([$slice_master getWidth] + [dbu $channel_width]) / $x_grid)) * $x_grid}]
set north_band [dbu [expr {$north_band_rows * $row_height + $macro_halo}]]
set slice_y [expr {(([$core yMax] - $north_band - [$slice_master getHeight]) / $y_grid) * $y_grid}]
set slice_x [expr {int(ceil(double([$core xMin] + [dbu [expr {$side_band_width + $macro_halo}]]) / $x_grid)) * $x_grid}]
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list [microns $slice_x] [microns $slice_y]] \
    -orientation R0 -exact
  $slice setPlacementStatus FIRM
  incr slice_x $pitch
}

# PORT BUFFER BANDS
# Above the strip stand only the port buffers, those of the cluster ports over the slices
# and those of the fill bus beside them. A soft blockage keeps the global placer out of the
# bands and the channels, and the buffers are legalized into them next to their pins.
set halo [dbu $macro_halo]
set strip_top [expr {$slice_y - $halo}]
set blockage [odb::dbBlockage_create $block [$core xMin] $strip_top [$core xMax] [$core yMax]]
$blockage setSoft

# SSIT MACROS
# The four SSIT copies stand on the core's south edge in two facing pairs, lanes 0 and 1
# under slice 0 and lanes 2 and 3 under slice 3. In each pair the pins face the lookup logic
# in the gap between the two. LFST, steering and training take the middle of the strip
# under slices 1 and 2, and the spine logic of the outer slices lies above the pairs, so
# that no wire between the middle and a slice has to pass over a macro.
set ssit_width [[[lindex $ssits 0] getMaster] getWidth]
set gap [dbu $ssit_pair_gap]
set site_grid [dbu $site_width]
set pin_grid [dbu 0.048]
set places {}
foreach slice [list [lindex $slices 0] [lindex $slices end]] {
  set box [$slice getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend places [expr {$centre - $gap / 2 - $ssit_width}] MY [expr {$centre + $gap / 2}] R0
}
set ssit_y [expr {int(ceil(double([$core yMin]) / $pin_grid)) * $pin_grid}]
foreach ssit $ssits {x orient} $places {
  set x [expr {($x / $site_grid) * $site_grid}]
  place_macro -macro_name [$ssit getName] -location [list [microns $x] [microns $ssit_y]] \
    -orientation $orient -exact
  $ssit setPlacementStatus FIRM
}

# HOLD BANDS
# The taps stage cuts the rows back by the halo around every macro. In front of each SSIT
# pin face a band behind the rows' end caps is softly blocked for the hold buffers.
set cap [[[ord::get_db] findMaster $tap_cell] getWidth]
set band [dbu $hold_band_width]
foreach ssit $ssits {
  set box [$ssit getBBox]
  if {[$ssit getOrient] eq "MY"} {
    set x1 [expr {int(ceil(double([$box xMax] + $halo) / $site_grid)) * $site_grid + $cap}]
    set x2 [expr {$x1 + $band}]
  } else {
    set x2 [expr {(([$box xMin] - $halo) / $site_grid) * $site_grid - $cap}]
    set x1 [expr {$x2 - $band}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [expr {[$box yMax] + $halo}]]
  $blockage setSoft
}
