source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/flow/$level/route.tcl
open_backend_stage 11_global_route

# ENTRY
# Global routing stops on overflow by itself. Timing far from met is no better after
# detailed routing, so such a run stops here and goes back to the earlier stages.
estimate_parasitics -global_routing
foreach corner $repair_corners {
  foreach side {-max -min} {
    set slack [worst_slack $side -corner $corner]
    if {$slack < $route_entry_slack} {
      error [format "worst %s slack at %s is %.1f ps, under %.1f ps" \
        [expr {$side eq "-max" ? "setup" : "hold"}] $corner $slack $route_entry_slack]
    }
  }
}

# ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1

close_stage 12_detail_route

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/12_detail_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/12_detail_route.spef
}
report_stage detail_route
report_wire_length -summary -detailed_route
