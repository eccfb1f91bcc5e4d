set block [ord::get_db_block]
set db [ord::get_db]

# SLICES
set slices {}
set ssits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $hardened_blocks [$master getName]] >= 0} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    lappend ssits $inst
  }
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# STRIP AREA
# The top's own cells, with the scan flops, lockup latches and port buffers to come, and
# the SSIT macros with their halos fill the south strip to the target utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + [master_area $scan_master] - [master_area $master]}]
  }
}
set lockup_area [master_area [$db findMaster $lockup_cell]]
set buffer_area [master_area [$db findMaster $port_buffer_cell]]
set cell_area [expr {$cell_area + 3 * $scan_chains * $lockup_area + [llength [$block getBTerms]] * $buffer_area}]
set ssit_area 0.0
set ssit_height 0.0
foreach inst $ssits {
  set master [$inst getMaster]
  set height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
  set ssit_area [expr {$ssit_area + ([microns [$master getWidth]] + 2 * $macro_halo) * $height}]
  set ssit_height [expr {max($ssit_height, $height)}]
}

# OUTLINE
# Slices stand on a 0.432 um grid in x and 0.192 um in y, where the tracks of M3 to M6
# repeat, so that their pins meet the top's tracks. The core is as wide as four slices
# at that pitch, and below the slices and their halo the strip is as tall as the
# utilization asks, never lower than an SSIT with its halo.
set x_grid 0.432
set slice_count [llength $slices]
set slice_pitch [expr {ceil(($slice_width + $channel_width) / $x_grid) * $x_grid}]
set core_width [expr {($slice_count - 1) * $slice_pitch + $slice_width}]
set strip_height [expr {max(($cell_area + $ssit_area) / $utilization / $core_width, $ssit_height)}]
set core_height [expr {$slice_height + $macro_halo + $strip_height}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set x_margin [expr {ceil($core_margin / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2 * $x_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$slice_pitch - $slice_width > $max_channel} {
  error "channels of [expr {$slice_pitch - $slice_width}] um are wider than $max_channel um"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x_margin $core_margin \
    [expr {$die_width - $x_margin}] [expr {$die_height - $core_margin}]]

puts [format "outline: top cells %.1f um2, SSITs with halos %.1f um2, strip %.2f um high" \
  $cell_area $ssit_area $strip_height]
puts [format "outline: die %.3f x %.3f um, slices %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $slice_width $slice_height [expr {$slice_pitch - $slice_width}]]
