source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/flow/$level/route.tcl
open_backend_stage 12_detail_route

proc read_extraction {name} {
  global build_dir rcx_rules repair_corners
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc failing_checks {} {
  global repair_corners
  set failing 0
  foreach corner $repair_corners {
    foreach side {-max -min} {
      if {[worst_slack $side -corner $corner] < 0} {
        incr failing
      }
    }
  }
  return [expr {$failing + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

read_extraction 13_eco_before
report_corner_slacks before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR ON EXTRACTED WIRES
# Only a routed layout that still misses gets an ECO round, so a clean one passes through
# unchanged.
if {[failing_checks]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
  read_extraction 13_eco
  report_corner_slacks after
} else {
  puts "eco: no violations on the routed layout"
}

close_stage 13_eco
report_stage eco
