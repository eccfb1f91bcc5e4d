source [file join [pwd] scripts read_unit.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set block $::env(BLOCK)
require_files "flat timing $mode $corner" $::env(SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
  $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)
file mkdir [file dirname $::env(REPORT)]

# DESIGN
set_thread_count $::env(THREADS)
read_views $corner
read_netlists $top $::env(TOP_NETLIST) $block $::env(BLOCK_NETLIST)
set copies [llength [block_copies $block]]
if {$copies == 0} {
  error "flat timing: $top holds no instance of $block"
}

# CONSTRAINTS
# The SDC takes its port budgets from the mean clock arrival, which needs the parasitics, and
# its set_load needs them read once more.
read_parasitics $::env(TOP_SPEF) $block $::env(BLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $::env(TOP_SPEF) $block $::env(BLOCK_SPEF)
set unannotated [unannotated_drivers]

# SLACK
with_output_to_variable setup_text {report_worst_slack -max -digits 4}
with_output_to_variable hold_text {report_worst_slack -min -digits 4}
if {![regexp {worst slack max (\S+)} $setup_text -> setup] || ![regexp {worst slack min (\S+)} $hold_text -> hold]} {
  error "flat timing $mode $corner: no worst slack reported"
}
set paths [file rootname $::env(REPORT)].paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths

set summary [open $::env(REPORT) w]
puts $summary "$mode $corner $setup $hold $copies $unannotated"
close $summary
puts "flat timing $mode $corner: setup $setup ps, hold $hold ps, $copies copies of $block, $unannotated unannotated drivers"
