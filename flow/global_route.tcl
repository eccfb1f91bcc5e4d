source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/flow/$level/route.tcl
open_backend_stage 10_cts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# MACRO PIN ACCESS
# A via from M5 onto a macro's M4 pin leaves metal that reaches the macro's own M4 rails,
# depending on where the M5 tracks fall across the pin face. M5 is kept off the macros'
# signal pins until the layout is finished, so that every pin is reached on M4.
set block [ord::get_db_block]
set access_layer [[[ord::get_db] getTech] findLayer $macro_access_blocked_layer]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    odb::dbObstruction_create $block $access_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}
puts "global route: $macro_access_blocked_layer kept off $blocked macro pins"

# ROUTE
global_route -congestion_iterations 100 -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slacks routed

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
check_placement -verbose

close_stage 11_global_route

# REPORTS
estimate_parasitics -global_routing
report_stage global_route
report_wire_length -summary -global_route
