source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/flow/$level/cts.tcl
source $root/flow/$level/route.tcl

read_corner_views $repair_corners
read_db $build_dir/9_detail_place.odb
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
layout_hook constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the macros on a branch of their own, clocked well ahead of
# the registers, and every macro input would then need extra hold buffers. Their clock
# pins are taken off the clock here and hung on a register branch once the tree stands.
# A macro behind a clock gate keeps its pins where they are.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
  if {[llength $nets] != 1 || ![llength [[$block findNet [lindex $nets 0]] getBTerms]]} {
    puts "clock tree: [$inst getName] is left on its own clock net"
    continue
  }
  dict set macro_clock_pins [$inst getName] [list [lindex $nets 0] [lmap pin $pins {get_full_name $pin}]]
  foreach pin $pins {
    disconnect_pin [lindex $nets 0] $pin
  }
}

# TREE
# ASAP7's width tables hold no double-width wire, so the trunk rule doubles spacing alone.
create_ndr -name clock_trunk -spacing *2 -width *1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}[layout_hook cts_options]

# HANG THE MACROS
# Each macro gets one buffer beside its clock pins, hung on a net of a branch without a
# clock gate. Net and buffer size are chosen so that the macro sees the clock at the
# registers' mean arrival at SS.
set ::clock_tree_built 1
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The nets above a leaf buffer up to the clock port, nearest first; empty if a gate
# stands on the way.
proc branch_nets {leaf} {
  set nets {}
  set inst $leaf
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? $nets : {}}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return {}
    }
  }
}

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

set leaf_buffers {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} {
      lappend leaf_buffers [$driver getInst]
      break
    }
  }
}

proc port_clock {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return [get_name $clock]
      }
    }
  }
  error "no clock on port $port_name"
}

set index 0
dict for {name connection} $macro_clock_pins {
  lassign $connection root_name pins
  set root [$block findNet $root_name]
  set register_mean [mean_clock_arrival [port_clock [[lindex [$root getBTerms] 0] getName]] SS]
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex [split [lindex $pins 0] /] end]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set branch [branch_nets $leaf]
    if {[llength $branch] && [lindex $branch end] eq $root && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer without a clock gate above it for $name"
  }

  set buffer_name clock_macro_buffer_$index
  set net_name clock_macro_$index
  make_instance $buffer_name [lindex $clock_buffers 0]
  make_net $net_name
  connect_pin $net_name $buffer_name/Y
  foreach pin $pins {
    connect_pin $net_name $pin
  }
  [$block findNet $net_name] setSigType CLOCK
  place_inst -name $buffer_name -location [list [microns $x] [microns $y]]

  set best ""
  foreach net [branch_nets $nearest] {
    connect_pin [$net getName] $buffer_name/A
    foreach cell $clock_buffers {
      replace_cell $buffer_name $cell
      estimate_parasitics -placement
      set gap [expr {[clock_arrival [lindex $pins 0] SS] - $register_mean}]
      if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
        set best [list $net $cell $gap]
      }
    }
    disconnect_pin [$net getName] $buffer_name/A
  }
  lassign $best net cell gap
  connect_pin [$net getName] $buffer_name/A
  replace_cell $buffer_name $cell
  puts [format "clock tree: %s hangs on %s through %s (%s), %.1f ps from the registers' mean" \
    $name [$net getName] $buffer_name $cell $gap]
  incr index
}
detailed_placement

# TRUNK RULE
# Clock nets that drive only tree buffers get the trunk rule.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
  }]
  if {[llength $loads] && [llength [lsearch -all -inline -not -regexp $loads {^BUF}]] == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock tree: $trunks trunk nets with the trunk rule"

# CONSTRAINTS AGAINST THE TREE
read_routed_constraints
estimate_parasitics -placement
report_corner_slacks tree
foreach corner $repair_corners {
  report_clock_skew -scenes $corner
  report_clock_latency -include_internal_latency -scenes $corner
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

close_stage 10_cts

# REPORTS
estimate_parasitics -placement
report_stage cts
