set root [pwd]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $root/flow/platform.tcl
source $root/flow/$level/design.tcl

proc read_views {} {
  global tech_lef cell_lefs macro_lefs block_lefs macro_libs block_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs SS] $macro_libs $block_libs] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global rc_script dont_use_layout
  read_sdc $::env(FLOW_SDC)
  source $rc_script
  set_dont_use $dont_use_layout
}

# Every stage starts from the checkpoint of the one before and leaves its own.
proc open_stage {previous {constraints 1}} {
  global build_dir
  read_views
  read_db $build_dir/$previous.odb
  if {$constraints} {
    read_constraints
  }
}

proc close_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The flow stops on an unconstrained endpoint, a macro that is unplaced, off the core or
# on another one, and a supply pin that reaches no supply net or a grid in pieces.
proc check_flow {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  if {![check_setup -unconstrained_endpoints]} {
    lappend faults "unconstrained endpoints"
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] unplaced or off the core"
      }
      foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
          lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
      }
      lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      lappend faults "supply net $net in pieces"
    }
  }
  if {[llength $faults]} {
    error "flow check: [llength $faults] faults: [lrange $faults 0 9]"
  }
}
