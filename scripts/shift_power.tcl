source [file join [pwd] scripts read_unit.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set block $::env(BLOCK)
set block_netlist $::env(BLOCK_NETLIST)
set block_spef $::env(BLOCK_SPEF)
require_files "shift power $level" $::env(SDC) $::env(NETLIST) $::env(SPEF) $::env(VCD) {*}$block_netlist {*}$block_spef
file mkdir [file dirname $::env(REPORT)]

# DESIGN
set_thread_count $::env(THREADS)
read_views $corner
read_netlists $level $::env(NETLIST) $block $block_netlist
read_parasitics $::env(SPEF) $block $block_spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(SPEF) $block $block_spef
set unannotated [unannotated_drivers]

# ACTIVITY
# The activity is that of the scan shift simulation in its 0011 stretch, where every flop
# toggles every second cycle, as with random fill.
read_vcd -scope $::env(SCOPE) $::env(VCD)
with_output_to_variable activity_text {report_activity_annotation}
puts $activity_text
if {![regexp -line {^vcd\s+(\d+)} $activity_text -> from_vcd] || ![regexp -line {^unannotated\s+(\d+)} $activity_text -> no_activity]} {
  error "shift power $level: no activity from $::env(VCD)"
}

# POWER
with_output_to_variable power_text {report_power -digits 6}
puts $power_text
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  error "shift power $level: no total in the power report"
}

set summary [open $::env(REPORT) w]
puts $summary "liberty_mw [expr {$total * 1e3}]"
puts $summary "pins_from_vcd $from_vcd"
puts $summary "pins_without_activity $no_activity"
puts $summary "drivers_without_parasitics $unannotated"
foreach macro $macro_names {
  puts $summary "macro $macro [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]]"
}
close $summary
puts "shift power $level: [format %.3f [expr {$total * 1e3}]] mW from Liberty at $corner"
