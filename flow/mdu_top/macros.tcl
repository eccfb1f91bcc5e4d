set ssit_pair_gap 16.2
set region_density 0.6
set spine_prefix {g_cluster[%k].}
set steering_prefix {u_steer.}
set ahb_prefix {u_ctrl.u_ahb}
set tap_prefix {u_ctrl.u_tap}

set block [ord::get_db_block]
set core [$block getCoreArea]

# The last number in a name is the lane or cluster.
proc index_of {name} {
  regexp {(\d+)\D*$} $name -> index
  return $index
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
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

# BLOCKS
# A register or other named cell belongs to a block by the prefix of its name. A gate
# that synthesis made joins a block when every register, port and macro pin that it feeds
# belongs to that block, so a block carries its own logic.
set prefixes [list steering $steering_prefix ahb $ahb_prefix tap $tap_prefix]
foreach slice $slices {
  set index [index_of [$slice getName]]
  lappend prefixes spine_$index [string map [list %k $index] $spine_prefix]
}

proc named_block {inst} {
  global prefixes
  set name [plain_name $inst]
  foreach {block prefix} $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return $block
    }
  }
  return ""
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [regexp {^_\d+_$} [$inst getName]]}]
}

array set sinks {}
proc sink_blocks {inst} {
  global sinks
  if {[info exists sinks($inst)]} {
    return $sinks($inst)
  }
  set sinks($inst) {}
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[llength [$net getBTerms]]} {
      lappend found other
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set reader [$load getInst]
      if {[is_gate $reader]} {
        lappend found {*}[sink_blocks $reader]
      } else {
        set block [named_block $reader]
        lappend found [expr {$block eq "" ? "other" : $block}]
      }
    }
  }
  set sinks($inst) [lsort -unique $found]
  return $sinks($inst)
}

array set members {}
array set member_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[is_gate $inst]} {
    set owners [sink_blocks $inst]
    set owner [expr {[llength $owners] == 1 && $owners ne "other" ? $owners : ""}]
  } else {
    set owner [named_block $inst]
  }
  if {$owner ne ""} {
    lappend members($owner) $inst
    if {![info exists member_area($owner)]} {
      set member_area($owner) 0.0
    }
    set member_area($owner) [expr {$member_area($owner) + [master_area [$inst getMaster]]}]
  }
}

proc region_size {name} {
  global member_area region_density
  return [expr {[dbu 1] * [dbu 1] * $member_area($name) / $region_density}]
}

# SLICES
# Slice k serves cluster k and stands k-th from the west, flush with the north edge of
# the core. All four keep R0, so that the fill pins of neighbours face each other at one
# height and their north pins line up with the top's.
set x_grid [dbu 0.432]
set y_grid [dbu 0.192]
set pitch [expr {int(ceil(double([[[lindex $slices 0] getMaster] getWidth] + [dbu $channel_width]) / $x_grid)) * $x_grid}]
set slice_y [expr {(([$core yMax] - [[[lindex $slices 0] getMaster] getHeight]) / $y_grid) * $y_grid}]
set slice_x [expr {int(ceil(double([$core xMin]) / $x_grid)) * $x_grid}]
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list [microns $slice_x] [microns $slice_y]] \
    -orientation R0 -exact
  $slice setPlacementStatus FIRM
  incr slice_x $pitch
}

# SSIT MACROS
# The four SSIT copies stand on the core's south edge in two facing pairs, lanes 0 and 1
# west of the middle and lanes 2 and 3 east of it. In each pair the pins face the lookup
# logic between the two. LFST and steering take a column in the middle between the pairs,
# as wide as their cells need at region_density below the spine regions.
set halo [dbu $macro_halo]
set strip_top [expr {$slice_y - $halo}]
set spine_depth 0
foreach slice $slices {
  set name spine_[index_of [$slice getName]]
  set spine_depth [expr {max($spine_depth, round([region_size $name] / [[$slice getBBox] dx]))}]
}
set column_height [expr {$strip_top - $spine_depth - [$core yMin]}]
set centre [expr {round([region_size steering] / $column_height) + 2 * $halo}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set ssit_width [[[lindex $ssits 0] getMaster] getWidth]
set gap [dbu $ssit_pair_gap]
set site_grid [dbu $site_width]
set pin_grid [dbu 0.048]
set places [list \
  [expr {$middle - $centre / 2 - 2 * $ssit_width - $gap}] MY \
  [expr {$middle - $centre / 2 - $ssit_width}] R0 \
  [expr {$middle + $centre / 2}] MY \
  [expr {$middle + $centre / 2 + $ssit_width + $gap}] R0]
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

# REGIONS
# Each block is drawn to the part of the strip that its data flow points at: a cluster's
# spine, credit and verdict logic under its slice, LFST and steering in the middle column,
# the AHB-Lite block in the south-west corner and the TAP in the south-east corner. Only
# the block's own cells may stand in its region.
set regions {}
foreach slice $slices {
  set box [$slice getBBox]
  set name spine_[index_of [$slice getName]]
  lappend regions $name [list [$box xMin] [expr {$strip_top - $spine_depth}] [$box xMax] $strip_top]
}
set west_pair [[lindex $ssits 1] getBBox]
set east_pair [[lindex $ssits 2] getBBox]
lappend regions steering [list [expr {[$west_pair xMax] + $halo}] [$core yMin] \
  [expr {[$east_pair xMin] - $halo}] [expr {$strip_top - $spine_depth}]]
set side [expr {round(sqrt([region_size ahb]))}]
lappend regions ahb [list [$core xMin] [$core yMin] [expr {[$core xMin] + $side}] [expr {[$core yMin] + $side}]]
set side [expr {round(sqrt([region_size tap]))}]
lappend regions tap [list [expr {[$core xMax] - $side}] [$core yMin] [$core xMax] [expr {[$core yMin] + $side}]]

foreach {name boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0
  foreach {x1 y1 x2 y2} $boxes {
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members($name) {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.1f um2 in %.1f um2" $name [llength $members($name)] \
    $member_area($name) [expr {$room / [dbu 1] / [dbu 1]}]]
}
