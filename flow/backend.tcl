# TOOL HOOKS
# Settings that only one router takes stand in tools/, behind one proc that a stage calls
# at fixed points. Without that file every hook does nothing.
proc layout_hook {point args} {
  return {}
}
set hook_file [expr {[info exists ::env(LAYOUT_HOOKS)] ? $::env(LAYOUT_HOOKS) : "$root/tools/layout_hooks.tcl"}]
if {[file exists $hook_file]} {
  source $hook_file
} else {
  puts "no layout hooks at $hook_file"
}

# CLOCK WIRES
set clock_wire_layer M5

# MACRO PIN ACCESS
set macro_access_blocked_layer M5

# EXTRACTION
set rcx_rules $platform_dir/rcx_patterns.rules

# CORNERS
# From the clock tree on, every stage times two corners together: SS binds setup and FF
# binds hold. The macros have a typical view only, which serves both.
set repair_corners {SS FF}

# A hardened block's Liberty is named after its corner, as the slice's views are.
proc block_corner_libs {corner} {
  global block_libs
  return [lmap lib $block_libs {regsub {_(SS|TT|FF)\.lib$} $lib _$corner.lib}]
}

# The macros' typical view is read once a corner, each time as a copy under a library
# name of its own, because the timer takes a library name only once.
proc corner_macro_libs {corner} {
  global macro_libs build_dir
  file mkdir $build_dir/libs
  set copies {}
  foreach lib $macro_libs {
    set source [open $lib]
    set text [read $source]
    close $source
    regsub {^(\s*library\s*\(\s*)([^)\s]+)} $text "\\1\\2_$corner" text
    set copy $build_dir/libs/[file rootname [file tail $lib]]_$corner.lib
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    lappend copies $copy
  }
  return $copies
}

proc read_corner_views {corners} {
  global tech_lef cell_lefs macro_lefs block_lefs
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [corner_macro_libs $corner] [block_corner_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  layout_hook corners
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# with the tree marked as built. The clock wires are estimated as the M5 trunks that they
# mostly are, because the platform's figure is about two and a half times M5's resistance.
proc read_routed_constraints {} {
  global clock_wire_layer
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
  layout_hook constraints
}

proc open_backend_stage {previous} {
  global build_dir repair_corners
  read_corner_views $repair_corners
  read_db $build_dir/$previous.odb
  read_routed_constraints
}

# REPORTS
proc report_corner_slacks {label} {
  global repair_corners
  foreach corner $repair_corners {
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f (ps)" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc report_stage {name} {
  global build_dir repair_corners
  report_corner_slacks $name
  report_design_area
  foreach corner $repair_corners {
    report_clock_latency -include_internal_latency -scenes $corner
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $build_dir/${name}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $build_dir/${name}_hold.txt
}
