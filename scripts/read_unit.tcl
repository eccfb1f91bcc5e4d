source [file join [pwd] flow platform.tcl]

proc require_files {what args} {
  foreach path $args {
    if {![file isfile $path]} {
      error "$what: no file $path"
    }
  }
}

proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
}

# A hardened block is read as its netlist, not as its abstract, so that its registers are
# timed and powered with the top's. Linking keeps the hierarchy, so that each copy can take
# the block's own parasitics under its instance name.
proc read_netlists {top netlist block block_netlist} {
  if {$block_netlist ne ""} {
    read_verilog $block_netlist
  }
  read_verilog $netlist
  link_design -hier $top
}

# Linking gives the second and later copies of a block module names of their own.
proc block_copies {block} {
  if {$block eq ""} {
    return {}
  }
  return [get_cells -quiet -filter "ref_name =~ ${block}*" *]
}

proc read_parasitics {spef block block_spef} {
  read_spef $spef
  foreach copy [block_copies $block] {
    read_spef -path [get_full_name $copy] $block_spef
  }
}

# A net without parasitics would be timed and powered without its wire. Outputs that drive
# nothing (spare outputs of adder cells, unused ports) have no parasitics and are not counted.
proc unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "no parasitics: [lrange $missing 0 9]"
  }
  return [llength $missing]
}
