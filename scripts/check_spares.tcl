set root [pwd]
foreach name {LEVEL DEF SPEF_SS SPEF_FF SDC REPORT RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_spares: no $name given"
    exit 1
  }
}
set level $::env(LEVEL)
set reach_limit 25.0        ;# um, Manhattan
set arrival_limit 10.0      ;# ps from the domain's mean
set corners {SS FF}
set spefs [dict create SS $::env(SPEF_SS) FF $::env(SPEF_FF)]
file mkdir [file dirname $::env(RESULT)] [file dirname $::env(REPORT)]

# VERDICT
# A run that stops before its verdict leaves this line behind.
proc result {figure verdict note} {
  global level
  set stream [open $::env(RESULT) w]
  puts $stream "spares $figure [format %g $::reach_limit] $verdict $level: $note"
  close $stream
  puts "check_spares $level: $verdict $figure um, $note"
}
result - FAIL "stopped before a verdict, see the log"

# INPUTS
source $root/flow/platform.tcl
if {$level eq "mdu_top" && ![info exists ::env(BUILD_ROOT)]} {
  result - FAIL "no BUILD_ROOT for the slice's views"
  exit 1
}
source $root/flow/$level/design.tcl
set block_corner_libs {}
foreach corner $corners {
  dict set block_corner_libs $corner [lmap lib $block_libs {regsub {_SS\.lib$} $lib _$corner.lib}]
}
set missing {}
foreach path [concat [list $::env(DEF) $::env(SDC)] [dict values $spefs] $block_lefs {*}[dict values $block_corner_libs]] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  result - FAIL "missing input [join $missing {, }]"
  exit 1
}

# LAYOUT
# Clock paths pass only through buffers, inverters and clock gates, so the XOR arc groups
# that the FF library holds apart from SS do not touch the arrivals.
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
# The timer takes a library name only once, so each corner reads the macros' typical view
# as a renamed copy beside the report.
set copies [file rootname $::env(REPORT)]_libs
file mkdir $copies
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub {^(\s*library\s*\(\s*)([^)\s]+)} $text "\\1\\2_$corner" text
    set copy $copies/[file rootname [file tail $lib]]_$corner.lib
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty -corner $corner $copy
  }
  foreach lib [dict get $block_corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL NAMES
# A master name reads FUNCTION x DRIVE [variant] _ASAP7_75t_ FLAVOUR, the drive with p for
# the decimal point (INVxp33, ICGx5p33DC).
set kind_of_function {
  INV inverter  CKINVDC inverter  BUF buffer  NAND2 nand2  NOR2 nor2  NAND3 nand3  NOR3 nor3
  XOR2 xor2  XNOR2 xnor2  AOI22 aoi22  OAI22 oai22  AO21 ao21  OA21 oa21
  SDFH scan_flop  TIELO tie_low  TIEHI tie_high
}
set kinds_needed {
  inverter 4  buffer 2  nand2 2  nor2 2  nand3 1  nor3 1  xor2 1  xnor2 1  aoi22 1  oai22 1
  ao21 1  oa21 1  scan_flop 2  tie_low 1  tie_high 1
}

proc parse_master {name} {
  if {[regexp {^([A-Z0-9]+?)x(p?[0-9][0-9p]*)[A-Za-z]*_ASAP7_75t_([A-Z]+)$} $name -> function drive flavour]} {
    set drive [string map {p .} $drive]
    if {[string index $drive 0] eq "."} {
      set drive 0$drive
    }
    return [list $function $drive $flavour]
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  return [list $name 0 [expr {[info exists flavour] ? $flavour : ""}]]
}

proc kind_of {master} {
  global kind_of_function
  set function [lindex [parse_master [$master getName]] 0]
  if {[dict exists $kind_of_function $function]} {
    return [dict get $kind_of_function $function]
  }
  return [string tolower $function]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
    [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_of {inst} {
  lassign [centre $inst] x y
  return [format "(%.2f, %.2f)" $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CLOCK ROOTS
# A clock net is traced back through buffers, inverters and clock gates to its port. The
# answer is {port gates reason}, with port empty where the trace ends elsewhere and gates the clock
# gates passed on the way, and a reason where no port is found.
set roots [dict create]

proc clock_root {net} {
  global roots
  set gates {}
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return [list "" $gates "open"]
    }
    if {[dict exists $roots [$net getId]]} {
      lassign [dict get $roots [$net getId]] port more reason
      return [list $port [concat $gates $more] $reason]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates ""]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $gates "no driver on [$net getName]"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gates "driven by [$inst getName] ([$master getName])"]
    }
  }
  return [list "" $gates "no port within $step cells"]
}

proc register_domain {inst} {
  global roots
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![dict exists $roots [$net getId]]} {
    dict set roots [$net getId] [clock_root $net]
  }
  return [lindex [dict get $roots [$net getId]] 0]
}

# CELLS
set clusters [dict create]
set spare_names [dict create]
set logic {}
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master] || [$master isBlock]} {
    continue
  }
  if {[regexp {^spare_(c[0-9]{2,})_.+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    dict set spare_names [$inst getName] $cluster
    continue
  }
  lappend logic $inst
  dict incr flavours [lindex [parse_master [$master getName]] 2]
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set failures {}
set lines {}

proc fail {class text} {
  global failures
  lappend failures $class $text
}

proc say {text} {
  global lines
  lappend lines $text
}

say "Spare cells of $level in $::env(DEF)"
say "Logic cells by threshold flavour: $flavours, so spares must be _$flavour"
say ""

# CLUSTERS
# Every input of a spare hangs on a tie-low net of its own cluster, which reaches nothing
# else, and every output is open, but for the flops' clock pins.
set complete {}
set spare_flops {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set counts [dict create]
  set inverter_drives {}
  set rows {}
  set problems {}
  foreach inst $cells {
    set master [$inst getMaster]
    set kind [kind_of $master]
    lassign [parse_master [$master getName]] function drive cell_flavour
    dict incr counts $kind
    if {$kind eq "inverter"} {
      lappend inverter_drives $drive
    }
    if {$cell_flavour ne $flavour} {
      lappend problems flavour "[$inst getName] is _$cell_flavour, not _$flavour"
    }
    set note {}
    set tied {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$kind eq "scan_flop" && $pin eq "CLK"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend problems open "open input [pin_name $iterm]"
          continue
        }
        set own_tie 0
        foreach other [$net getITerms] {
          set tie [$other getInst]
          if {[$other isOutputSignal] && [kind_of [$tie getMaster]] eq "tie_low" &&
              [dict exists $spare_names [$tie getName]] && [dict get $spare_names [$tie getName]] eq $cluster} {
            set own_tie 1
          }
        }
        if {$own_tie} {
          lappend tied $pin
        } else {
          lappend problems tie "[pin_name $iterm] on [$net getName], not on a tie-low of $cluster"
        }
        continue
      }
      if {$net eq "NULL"} {
        continue
      }
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $others] == 0 && [llength [$net getBTerms]] == 0} {
        continue
      }
      if {$kind eq "tie_low"} {
        set strangers [lmap other $others {
          set name [[$other getInst] getName]
          if {[$other isInputSignal] && [dict exists $spare_names $name] && [dict get $spare_names $name] eq $cluster} {
            continue
          }
          pin_name $other
        }]
        set strangers [concat $strangers [lmap bterm [$net getBTerms] {$bterm getName}]]
        if {[llength $strangers]} {
          lappend problems tie "tie-low net [$net getName] also reaches [lrange $strangers 0 4]"
        }
        lappend note "drives [llength $others] inputs on [$net getName]"
      } elseif {$kind eq "scan_flop"} {
        lappend problems chain "[pin_name $iterm] reaches [llength $others] pins on [$net getName], so the flop sits on a chain"
      } else {
        lappend problems output "output [pin_name $iterm] is not open ([$net getName])"
      }
    }

    # Spare flops
    if {$kind eq "scan_flop"} {
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      if {$net eq "NULL"} {
        lappend problems open "open clock [$inst getName]/CLK"
        lappend rows [list $inst $kind "clock open"]
        continue
      }
      set others {}
      set registers 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $clock_pin || [$iterm isOutputSignal]} {
          continue
        }
        set sink [[$iterm getInst] getMaster]
        if {![is_register $sink] || [is_clock_gate $sink] || [[$iterm getMTerm] getName] ne "CLK"} {
          lappend others "[pin_name $iterm] ([$sink getName])"
        } else {
          incr registers
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          lappend others "port [$bterm getName]"
        }
      }
      if {[llength $others]} {
        lappend problems clock "[$inst getName] clocked from [$net getName], a trunk or branch that also reaches [lrange $others 0 2]"
      }
      lassign [clock_root $net] port gates reason
      if {[llength $gates]} {
        lappend problems clock "[$inst getName] clocked behind the clock gate [lindex $gates 0]"
      }
      if {$port eq ""} {
        lappend problems clock "[$inst getName] clock reaches no port: $reason"
      }
      lappend spare_flops [list $inst $port [$net getName]]
      lappend note "clock [$net getName] from [expr {$port eq "" ? "-" : $port}], $registers other registers on it"
    }
    if {[llength $tied]} {
      set note [linsert $note 0 "tied low $tied"]
    }
    lappend rows [list $inst $kind [join $note ", "]]
  }

  # Kinds
  set short {}
  dict for {kind least} $kinds_needed {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have < $least} {
      lappend short "$kind $have of $least"
    }
  }
  set drives [lsort -real $inverter_drives]
  if {[llength $drives] >= 4 && [lindex $drives end-1] <= [lindex $drives 1]} {
    lappend short "inverters of one drive ($drives)"
  }
  if {[llength $short]} {
    lappend problems kinds "missing kinds: [join $short {, }]"
  } else {
    lappend complete $cluster
  }

  set points [lmap inst $cells {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centroids $cluster [list $x $y]
  dict set cluster_points $cluster $points
  say [format "Cluster %s: %d cells, centroid (%.2f, %.2f), %s" $cluster [llength $cells] $x $y \
    [expr {[llength $short] ? "incomplete" : "complete"}]]
  say "  kinds: [join [lmap {kind count} [lsort -stride 2 -index 0 $counts] {string cat $kind " " $count}] {, }]; inverter drives $drives"
  foreach row [lsort -index 1 $rows] {
    lassign $row inst kind note
    say [format "  %-28s %-10s %-28s %-18s %s" [$inst getName] $kind [[$inst getMaster] getName] [place_of $inst] $note]
  }
  foreach {class problem} $problems {
    say "  FAIL $problem"
    fail $class "$cluster: $problem"
  }
}
if {![dict size $clusters]} {
  fail empty "no spare cells"
  say "No spare cells (no instance named spare_cKK_*)"
}
say ""

# CLOCK ARRIVALS
# Each spare flop is timed with the level's parasitics and functional constraints, with the
# tree taken as built, against the mean over its domain's registers. The mean and the
# arrivals come from the constraints' own clock arrival procedures, as the port budgets do.
set arrival_worst 0.0
if {[llength $spare_flops]} {
  foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  if {[info commands ::clock_arrival::latencies] eq ""} {
    error "the constraints define no clock arrival procedures"
  }

  # Clock nets without parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set unannotated [dict create]
  foreach line [split $annotation "\n"] {
    dict set unannotated [string trim $line] 1
  }

  set clock_of_port [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set means [dict create]
  set spare_arrivals [dict create]
  dict for {clock pins} $latencies {
    set sums [dict create]
    set registers 0
    dict for {pin times} $pins {
      set pin_name [get_full_name $pin]
      if {[regexp {^spare_c[0-9]{2,}_} $pin_name]} {
        dict set spare_arrivals $pin_name $clock $times
        continue
      }
      incr registers
      dict for {corner time} $times {
        dict lappend sums $corner $time
      }
    }
    dict for {corner values} $sums {
      dict set means $clock $corner [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    say "Mean clock arrival of $clock over $registers registers, spares left out:\
      [join [lmap {corner mean} [dict get $means $clock] {format "%s %.1f ps" $corner $mean}] {, }]"
  }
  say "Clock arrivals of the spare flops against their domain's mean (ps, $arrival_limit ps allowed)"
  say [format "  %-28s %-6s %-28s %8s %8s %8s %8s %8s %8s" flop domain net "SS" "SS mean" "SS off" "FF" "FF mean" "FF off"]
  foreach flop $spare_flops {
    lassign $flop inst port net_name
    set name [$inst getName]
    if {$port eq "" || ![dict exists $clock_of_port $port]} {
      fail clock "$name: no clock of the constraints reaches it"
      continue
    }
    set clock [dict get $clock_of_port $port]
    set driver [net_driver [$block findNet $net_name]]
    if {$driver ne "" && [dict exists $unannotated [pin_name $driver]]} {
      fail parasitics "$name: its clock net $net_name has no parasitics"
    }
    set arrivals [expr {[dict exists $spare_arrivals $name/CLK $clock] ? [dict get $spare_arrivals $name/CLK $clock] : {}}]
    set cells {}
    foreach corner $corners {
      if {![dict exists $arrivals $corner] || ![dict exists $means $clock $corner]} {
        fail arrival "$name: no $corner arrival of $clock"
        lappend cells - - -
        continue
      }
      set mean [dict get $means $clock $corner]
      set arrival [expr {1e12 * [dict get $arrivals $corner]}]
      set off [expr {$arrival - $mean}]
      set arrival_worst [expr {max($arrival_worst, abs($off))}]
      if {abs($off) > $arrival_limit} {
        fail arrival [format "%s: %s arrival %.1f ps, %+.1f ps from the mean of %s" $name $corner $arrival $off $clock]
      }
      lappend cells [format %.1f $arrival] [format %.1f $mean] [format %+.1f $off]
    }
    say [format "  %-28s %-6s %-28s %8s %8s %8s %8s %8s %8s" $name $clock $net_name {*}$cells]
  }
  say ""
}

# DOMAINS
# A register belongs to its clock's domain, and a memory macro to clk. A combinational cell
# takes each domain whose registers both launch into it and capture from it, through
# combinational logic and data pins: a fix there may need a flop of that domain. Ports and
# hardened blocks end a path without a domain, so a cell on paths from or to them alone, or
# one that only carries a crossing, takes none.
set captured_memo [dict create]
set launched_memo [dict create]

proc endpoint_domain {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[info exists ::hardened_blocks] && [$master getName] in $::hardened_blocks} {
      return none
    }
    return clk
  }
  if {[is_register $master]} {
    return [register_domain $inst]
  }
  return ""
}

proc is_data_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [$iterm getSigType] ni {CLOCK POWER GROUND} &&
    !([is_register [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] eq "CLK")}]
}

proc captured_by {net} {
  global captured_memo spare_names
  set key [$net getId]
  if {[dict exists $captured_memo $key]} {
    return [dict get $captured_memo $key]
  }
  dict set captured_memo $key {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![is_data_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_physical [$inst getMaster]] || [dict exists $spare_names [$inst getName]]} {
      continue
    }
    set domain [endpoint_domain $inst]
    if {$domain eq "none"} {
      continue
    } elseif {$domain ne ""} {
      lappend found $domain
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[captured_by [$out getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set captured_memo $key $found
  return $found
}

proc launched_into {net} {
  global launched_memo
  set key [$net getId]
  if {[dict exists $launched_memo $key]} {
    return [dict get $launched_memo $key]
  }
  dict set launched_memo $key {}
  set found {}
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set domain [endpoint_domain $inst]
    if {$domain ne "" && $domain ne "none"} {
      lappend found $domain
    } elseif {$domain eq ""} {
      lappend found {*}[inputs_launched $inst]
    }
  }
  set found [lsort -unique $found]
  dict set launched_memo $key $found
  return $found
}

proc inputs_launched {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[is_data_pin $iterm] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[launched_into [$iterm getNet]]
    }
  }
  return [lsort -unique $found]
}

proc domains_of_inst {inst} {
  if {[is_register [$inst getMaster]]} {
    return [list [register_domain $inst]]
  }
  set fan_out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend fan_out {*}[captured_by [$iterm getNet]]
    }
  }
  set both {}
  foreach domain [inputs_launched $inst] {
    if {$domain in $fan_out} {
      lappend both $domain
    }
  }
  return [lsort -unique $both]
}

# REACH
# The distance to a cluster is taken to its centroid, or to its nearest cell's centre where
# that is farther, from the logic cell's centre. Taps, fill, decaps, macros, hardened blocks
# and the spares themselves are no logic cells.
set flops_of [dict create]
foreach flop $spare_flops {
  lassign $flop inst port
  dict lappend flops_of $port [centre $inst]
}
set cluster_worst [list -1 "" ""]
set domain_worst [dict create]
set domain_fewest [dict create]
set far_cells 0
set unknown {}
foreach inst $logic {
  lassign [centre $inst] x y
  set best Inf
  foreach cluster $complete {
    lassign [dict get $centroids $cluster] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance >= $best} {
      continue
    }
    set nearest Inf
    foreach point [dict get $cluster_points $cluster] {
      set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    set best [expr {min($best, max($distance, $nearest))}]
  }
  if {$best > [lindex $cluster_worst 0]} {
    set cluster_worst [list $best [$inst getName] [list $x $y]]
  }
  set far [expr {$best > $reach_limit}]
  foreach domain [domains_of_inst $inst] {
    if {$domain eq ""} {
      lappend unknown [$inst getName]
      continue
    }
    set nearest Inf
    set within 0
    if {[dict exists $flops_of $domain]} {
      foreach point [dict get $flops_of $domain] {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        set nearest [expr {min($nearest, $distance)}]
        incr within [expr {$distance <= $reach_limit}]
      }
    }
    if {![dict exists $domain_worst $domain] || $nearest > [lindex [dict get $domain_worst $domain] 0]} {
      dict set domain_worst $domain [list $nearest [$inst getName] [list $x $y]]
    }
    if {![dict exists $domain_fewest $domain] || $within < [lindex [dict get $domain_fewest $domain] 0]} {
      dict set domain_fewest $domain [list $within [$inst getName]]
    }
    set far [expr {$far || $nearest > $reach_limit}]
  }
  incr far_cells $far
}

proc reach_text {entry} {
  lassign $entry distance name point
  if {$name eq ""} {
    return "no logic cell"
  }
  if {$distance == Inf} {
    return [format "none for %s (%.2f, %.2f)" $name {*}$point]
  }
  return [format "%.2f um at %s (%.2f, %.2f)" $distance $name {*}$point]
}

say "Reach over [llength $logic] logic cells ($reach_limit um allowed, Manhattan)"
say "  to a complete cluster ([llength $complete] of [dict size $clusters]): [reach_text $cluster_worst]"
if {[lindex $cluster_worst 0] > $reach_limit} {
  fail reach "to a complete cluster [reach_text $cluster_worst]"
}
foreach domain [lsort [dict keys $domain_worst]] {
  set count [expr {[dict exists $flops_of $domain] ? [llength [dict get $flops_of $domain]] : 0}]
  lassign [dict get $domain_fewest $domain] fewest fewest_name
  say "  to a spare flop of $domain ($count flops): [reach_text [dict get $domain_worst $domain]];\
    fewest $domain flops within reach $fewest ($fewest_name)"
  if {[lindex [dict get $domain_worst $domain] 0] > $reach_limit} {
    fail reach "to a spare flop of $domain [reach_text [dict get $domain_worst $domain]]"
  }
}
say "  cells out of reach: $far_cells"
if {[llength $unknown]} {
  say "  cells with a register whose clock reaches no port: [llength $unknown] [lrange $unknown 0 4]"
  fail domain "[llength $unknown] cells feed a register whose clock reaches no port"
}

# REPORT
set reach [lindex $cluster_worst 0]
dict for {domain entry} $domain_worst {
  set reach [expr {max($reach, [lindex $entry 0])}]
}
set figure [expr {$reach < 0 || $reach == Inf ? "-" : [format %.2f $reach]}]
set classes [dict create]
foreach {class text} $failures {
  dict incr classes $class
}
set count [expr {[llength $failures] / 2}]
say ""
if {$count} {
  say "FAIL: $count failed items"
  foreach {class text} $failures {
    say "  $class: $text"
  }
} else {
  say "PASS"
}
set stream [open $::env(REPORT) w]
puts $stream [join $lines "\n"]
close $stream

set note [format "%d clusters (%d complete), %d spare flops, worst reach %s um" \
  [dict size $clusters] [llength $complete] [llength $spare_flops] $figure]
if {[llength $spare_flops]} {
  append note [format ", arrivals within %.1f ps of the means" $arrival_worst]
}
if {$count} {
  set tally [join [lmap {class number} $classes {string cat $class " " $number}] ", "]
  result $figure FAIL "$count failed items ($tally), first [lindex $failures 1]; $note"
  exit 1
}
result $figure PASS $note
