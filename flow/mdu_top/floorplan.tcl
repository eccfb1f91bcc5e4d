set block [ord::get_db_block]
set db [ord::get_db]

# SLICES AND SSITS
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
# The strip holds the top's own cells with the scan flops and lockup latches to come, the
# buffers of the ports on the south edge, and the SSIT macros with their halos. The port
# buffers of the cluster ports and the fill bus stand in bands of their own.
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
set band_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp $band_port_pattern [$bterm getName]]} {
    incr band_ports
  }
}
set strip_ports [expr {[llength [$block getBTerms]] - $band_ports}]
set lockup_area [master_area [$db findMaster $lockup_cell]]
set buffer_area [master_area [$db findMaster $port_buffer_cell]]
set cell_area [expr {$cell_area + 3 * $scan_chains * $lockup_area + $strip_ports * $buffer_area}]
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
# repeat, so that their pins meet the top's tracks. From west to east the core holds the
# fill-in band, the four slices with their channels and the fill-out band, each band
# separated from its slice by the halo. From south to north it holds the strip, the halo,
# the slices and the band of cluster port buffers with the halo below it.
set x_grid 0.432
set slice_count [llength $slices]
set slice_pitch [expr {ceil(($slice_width + $channel_width) / $x_grid) * $x_grid}]
set band_width [expr {ceil(($side_band_width + $macro_halo) / $x_grid) * $x_grid}]
set core_width [expr {($slice_count - 1) * $slice_pitch + $slice_width + 2 * $band_width}]
set strip_height [expr {max(($cell_area + $ssit_area) / $utilization / $core_width, $ssit_height)}]
set north_band [expr {$north_band_rows * $row_height + $macro_halo}]
set core_height [expr {$strip_height + $macro_halo + $slice_height + $north_band}]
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

puts [format "outline: strip cells %.1f um2 with %d port buffers, SSITs with halos %.1f um2, strip %.2f um high" \
  $cell_area $strip_ports $ssit_area $strip_height]
puts [format "outline: die %.3f x %.3f um, slices %.3f x %.3f um, channels %.3f um, side bands %.3f um, north band %.3f um" \
  $die_width $die_height $slice_width $slice_height [expr {$slice_pitch - $slice_width}] $band_width $north_band]
