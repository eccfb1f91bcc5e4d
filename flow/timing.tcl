source [file join [pwd] flow common.tcl]
set mode $::env(MODE)

# Each mode is timed in a session of its own, at the slow corner, on placement wires and
# ideal clocks.
read_views
read_db $build_dir/9_detail_place.odb
read_sdc $root/constraints/$level/$mode.sdc
source $rc_script
estimate_parasitics -placement

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [llength [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
report_checks -path_delay max -group_path_count 20 -digits 3 > $build_dir/timing_$mode.txt
set summary [open $build_dir/timing_$mode.summary w]
puts $summary [format "%-8s %10.1f %12.1f %8d" $mode $wns $tns $failing]
close $summary
