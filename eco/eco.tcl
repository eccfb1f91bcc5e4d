# FUNCTIONAL ECO ON A ROUTED DATABASE
# The change list that scripts/eco_patch.py writes calls these procedures. Every net that
# a change touches is kept, so that only those nets are routed again.

set eco_touched_nets [dict create]
set eco_new_cells {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_touch {net} {
  global eco_touched_nets
  if {$net ne "NULL"} {
    dict set eco_touched_nets [$net getName] 1
  }
}

proc eco_add_cell {name master_name} {
  global eco_new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend eco_new_cells $name
}

proc eco_new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst pin net} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst/$pin"
  }
  set target [eco_net $net]
  $iterm connect $target
  eco_touch $target
}

proc eco_reconnect {inst pin net} {
  set iterm [[eco_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst/$pin"
  }
  eco_touch [$iterm getNet]
  $iterm disconnect
  set target [eco_net $net]
  $iterm connect $target
  eco_touch $target
}

proc eco_remove {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      eco_touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_place {name x y} {
  set inst [eco_inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The new cells go to the nearest free sites. Every other cell is locked meanwhile, so
# that the placement of the start database stays as it was.
proc eco_legalize {} {
  global eco_new_cells
  set new [dict create]
  foreach name $eco_new_cells {
    dict set new $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed lose their wires, and with them the nets of every new cell.
proc eco_unroute {} {
  global eco_touched_nets eco_new_cells
  foreach name $eco_new_cells {
    foreach iterm [[eco_inst $name] getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
  }
  set count 0
  foreach name [dict keys $eco_touched_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc eco_report {summary} {
  global eco_new_cells eco_touched_nets
  set out [open $summary w]
  puts $out "cells_added [llength $eco_new_cells]"
  puts $out "nets_touched [dict size $eco_touched_nets]"
  close $out
}

# As in the flow's global route, M5 stays off the macros' signal pins while the router
# works, so that each pin is reached on M4; the finishing stage takes the obstructions
# away again.
proc eco_keep_off_macro_pins {} {
  global macro_access_blocked_layer macro_names
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $macro_access_blocked_layer]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_names} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          set box [$iterm getBBox]
          odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr count
        }
      }
    }
  }
  return $count
}

proc eco_route {} {
  global min_routing_layer max_routing_layer build_dir route_iterations
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
}

proc eco_extract {name} {
  global build_dir rcx_rules repair_corners
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc eco_misses {} {
  global repair_corners
  set misses 0
  foreach corner $repair_corners {
    foreach side {-max -min} {
      if {[worst_slack $side -corner $corner] < 0} {
        incr misses
      }
    }
  }
  return [expr {$misses + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A repair round on extracted wires, as the flow's own ECO stage does it: the new nets are
# buffered and sized, and the router wires what changed.
proc eco_repair {} {
  global eco_setup_margin eco_hold_margin
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  eco_route
}

# The whole change: the list from scripts/eco_patch.py, legalised, routed, extracted and
# repaired until the extracted layout meets timing, or three rounds have passed.
proc eco_run {endpoints} {
  global root build_dir macro_access_blocked_layer
  set start_dir [file dirname $::env(START_DB)]
  exec python3 $root/scripts/eco_patch.py \
    --routed $start_dir/final.v --def $start_dir/final.def --chains $start_dir/scan_chains.tsv \
    --reference $build_dir/synth.v --endpoints {*}$endpoints \
    --tcl $build_dir/eco_changes.tcl --new-chains $build_dir/scan_chains.tsv \
    --summary $build_dir/eco_summary.json >@ stdout 2>@ stderr

  remove_fillers
  puts "eco: $macro_access_blocked_layer kept off [eco_keep_off_macro_pins] macro pins"
  global_route -start_incremental
  source $build_dir/eco_changes.tcl
  eco_legalize
  global_route -end_incremental
  puts "eco: [eco_unroute] nets to route again"
  eco_route
  eco_report $build_dir/eco_cells.txt

  eco_extract eco_patch_0
  report_corner_slacks "eco round 0"
  for {set round 1} {$round <= 3 && [eco_misses]} {incr round} {
    eco_repair
    eco_extract eco_patch_$round
    report_corner_slacks "eco round $round"
  }
}
