set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Every flop becomes a scan flop, every chain gets a lockup latch and every port a buffer,
# so all three count now.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}
set lockup_area [expr {$scan_chains * [master_area [$db findMaster $lockup_cell]]}]
set port_count [llength [$block getBTerms]]
set buffer_area [expr {$port_count * [master_area [$db findMaster $port_buffer_cell]]}]

# MACRO AREA
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
    set height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
    set macro_area [expr {$macro_area + $width * $height}]
  }
}

# OUTLINE
# Cells and macros with their halos fill the core to the target utilization. The die is
# aspect_ratio times as tall as wide, and the core lies core_margin inside it:
# (w - 2m)(r w - 2m) = core area. The width is rounded up to whole rows (five sites), so
# that the height holds whole rows too.
set logic_area [expr {$cell_area + $scan_area + $lockup_area + $buffer_area}]
set core_area [expr {($logic_area + $macro_area) / $utilization}]
set r $aspect_ratio
set m $core_margin
set die_width [expr {(2 * $m * (1 + $r) + sqrt(4 * $m * $m * (1 + $r) ** 2 - 4 * $r * (4 * $m * $m - $core_area))) / (2 * $r)}]
set die_width [expr {ceil($die_width / $row_height) * $row_height}]
set die_height [expr {$r * $die_width}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "outline: cells %.1f um2, scan %.1f um2, lockups %.1f um2, port buffers %.1f um2, macros with halos %.1f um2" \
  $cell_area $scan_area $lockup_area $buffer_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.1f um2" $die_width $die_height \
  [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]]
