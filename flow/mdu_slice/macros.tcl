set block [ord::get_db_block]
set core [$block getCoreArea]

# MACROS
# The forward buffer stands against the west edge and the store-address bank against the
# east edge, both in the north half. Their pins lie on the macro's west side in R0, so the
# west macro is mirrored (MY) and both pin faces look at the logic between them.
set west_macro_pattern {*u_forward_buffer*}
set east_macro_pattern {*u_address_bank*}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set west [lsearch -all -inline -glob [lmap m $macros {$m getName}] $west_macro_pattern]
set east [lsearch -all -inline -glob [lmap m $macros {$m getName}] $east_macro_pattern]
if {[llength $west] != 1 || [llength $east] != 1 || [llength $macros] != 2} {
  error "expected one forward buffer and one store-address bank, found: [lmap m $macros {$m getName}]"
}

# The macro's signal pins sit on M4 tracks (pitch 0.048 um) when its origin does.
set pin_grid [dbu 0.048]
set site_grid [dbu $site_width]
foreach {name side orient} [list [lindex $west 0] west MY [lindex $east 0] east R0] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {$side eq "west"} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - [$master getWidth]}]
  }
  set x [expr {($x / $site_grid) * $site_grid}]
  set y [expr {(([$core yMax] - [$master getHeight]) / $pin_grid) * $pin_grid}]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The taps stage cuts the rows back by the halo on every side of a macro. In front of the
# pin face a band behind the rows' end caps is softly blocked: global placement leaves it
# empty, and the hold buffers of the macro inputs go there later.
set halo [dbu $macro_halo]
set cap [[[ord::get_db] findMaster $tap_cell] getWidth]
set band [dbu $hold_band_width]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {int(ceil(double([$box xMax] + $halo) / $site_grid)) * $site_grid + $cap}]
    set x2 [expr {$x1 + $band}]
  } else {
    set x2 [expr {(([$box xMin] - $halo) / $site_grid) * $site_grid - $cap}]
    set x1 [expr {$x2 - $band}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [expr {[$box yMin] - $halo}] $x2 [$box yMax]]
  $blockage setSoft
}
