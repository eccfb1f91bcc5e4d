set root [pwd]
foreach name {LEVEL DEF SPEF_SS SPEF_FF SDC REPORT RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_spares: no $name given"
    exit 1
  }
}
set level $::env(LEVEL)
set reach_limit 25.0        ;# um, Manhattan
set local_limit 10.0        ;# ps from the mean of the domain's registers near the cluster
set domain_limit 20.0       ;# ps from the mean of all the domain's registers
set local_fewest 8          ;# registers in a local mean at least
set flops_per_domain 2
set corners {SS FF}
set spefs [dict create SS $::env(SPEF_SS) FF $::env(SPEF_FF)]
set change_list [expr {[info exists ::env(CHANGE_LIST)] ? $::env(CHANGE_LIST) : ""}]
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
foreach path [concat [list $::env(DEF) $::env(SDC)] [dict values $spefs] $block_lefs {*}[dict values $block_corner_libs] \
    [expr {$change_list eq "" ? {} : [list $change_list]}]] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  result - FAIL "missing input [join $missing {, }]"
  exit 1
}

# CHANGE LIST
# A metal-only change names every pin it moves. The list is run in a safe interpreter in
# which its three commands only record the net that each pin is left on, the last move of
# a pin counting. Any other command stops the check.
set listed_pins [dict create]
set listed_nets [dict create]

proc list_new_net {name} {
  dict set ::listed_nets $name 1
}

proc list_connect {inst pin net} {
  dict set ::listed_pins [list $inst $pin] $net
}

proc list_disconnect {inst pin} {
  dict set ::listed_pins [list $inst $pin] ""
}

if {$change_list ne ""} {
  set reader [interp create -safe]
  foreach {command recorder} {metal_new_net list_new_net metal_connect list_connect metal_disconnect list_disconnect} {
    interp alias $reader $command {} $recorder
  }
  set stream [open $change_list]
  set text [read $stream]
  close $stream
  if {[catch {$reader eval $text} message]} {
    result - FAIL "change list $change_list not read: $message"
    exit 1
  }
  interp delete $reader
  if {![dict size $listed_pins]} {
    result - FAIL "change list $change_list moves no pin"
    exit 1
  }
}

# Spare clock gates are of the cell that the design's gate wrapper instantiates
set wrapper $root/rtl/lib/mdu_clock_gate.sv
set gate_cell ""
if {[file isfile $wrapper]} {
  set stream [open $wrapper]
  regexp {\m(ICG\w+)\s+\w+\s*\(} [read $stream] -> gate_cell
  close $stream
}
if {$gate_cell eq ""} {
  result - FAIL "no clock gate cell found in $wrapper"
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
  SDFH scan_flop  TIELO tie_low  TIEHI tie_high  ICG clock_gate
}
set kinds_needed {
  inverter 4  buffer 2  nand2 2  nor2 2  nand3 1  nor3 1  xor2 1  xnor2 1  aoi22 1  oai22 1
  ao21 1  oa21 1  tie_low 1  tie_high 1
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

proc is_hardened {master} {
  return [expr {[$master isBlock] && [info exists ::hardened_blocks] && [$master getName] in $::hardened_blocks}]
}

proc is_memory {master} {
  return [expr {[$master isBlock] && ![is_hardened $master]}]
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

proc is_listed {iterm} {
  return [dict exists $::listed_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
}

proc listed_net {iterm} {
  return [dict get $::listed_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
}

proc is_tie_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match spare_* [[$driver getInst] getName]] &&
    [kind_of [[$driver getInst] getMaster]] in {tie_low tie_high}}]
}

proc net_text {name} {
  return [expr {$name eq "" ? "no net" : $name}]
}

# A listed pin must stand on the net that the list leaves it on. A new net of the list may
# reach only pins that the list puts on it, which is judged once, at its driver.
proc listed_faults {iterm} {
  set net [$iterm getNet]
  set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
  set wanted [listed_net $iterm]
  if {$actual ne $wanted} {
    return [list "on [net_text $actual], the change list leaves it on [net_text $wanted]"]
  }
  if {$net eq "NULL" || ![dict exists $::listed_nets $actual] || ![$iterm isOutputSignal]} {
    return {}
  }
  set strangers {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && !([is_listed $other] && [listed_net $other] eq $actual)} {
      lappend strangers [pin_name $other]
    }
  }
  set strangers [concat $strangers [lmap bterm [$net getBTerms] {string cat "port " [$bterm getName]}]]
  if {[llength $strangers]} {
    return [list "the new net $actual also reaches [lrange $strangers 0 2], which the change list does not put on it"]
  }
  return {}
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
# Registers are the flops and latches, and the memory macros, which count as clk registers.
# Clock gates, hardened blocks and spares are none.
set clusters [dict create]
set spare_names [dict create]
set strays {}
set logic {}
set registers {}
set flavours [dict create]
set logic_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[is_memory $master]} {
    lappend registers [list $inst clk {*}[centre $inst]]
  }
  if {[is_physical $master] || [$master isBlock]} {
    continue
  }
  if {[regexp {^spare_(c[0-9]{2,})_.+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    dict set spare_names [$inst getName] $cluster
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend strays $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  lappend logic $inst
  set logic_area [expr {$logic_area + $area}]
  dict incr flavours [lindex [parse_master [$master getName]] 2]
  if {[is_register $master] && ![is_clock_gate $master]} {
    set domain [register_domain $inst]
    lappend registers [list $inst [expr {$domain eq "" ? "-" : $domain}] {*}[centre $inst]]
  }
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

# A clock net is one that the tree marks as such or one that reaches a clock pin: a
# register's or clock gate's CLK, or a clock pin of a macro or hardened block.
proc drives_clock {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_register $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
    if {[$master isBlock] && [$iterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

say "Spare cells of $level in $::env(DEF)"
say "Logic cells by threshold flavour: $flavours, so spares must be _$flavour"
say [format "Spare cell area %.2f um2 against %.2f um2 of logic cells, %.2f%%" $spare_area $logic_area \
  [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]]
say ""

# SPARES IN USE
# A spare is in use when the change list moves one of its pins or puts a pin on a net that
# it drives. Pins of other cells that the list moves must stand where it leaves them.
set used_spares [dict create]
set listed_others 0
dict for {key wanted} $listed_pins {
  lassign $key name pin
  set inst [$block findInst $name]
  if {[dict exists $spare_names $name]} {
    dict set used_spares $name 1
  }
  if {$inst eq "NULL"} {
    fail list_differs "$name/$pin: the change list moves a pin of $name, which the layout does not hold"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail list_differs "$name/$pin: the change list moves a pin that [$inst getName] ([[$inst getMaster] getName]) lacks"
    continue
  }
  if {$wanted ne ""} {
    set net [$block findNet $wanted]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver ne "" && [dict exists $spare_names [[$driver getInst] getName]]} {
      dict set used_spares [[$driver getInst] getName] 1
    }
  }
  if {![dict exists $spare_names $name]} {
    incr listed_others
    foreach text [listed_faults $iterm] {
      fail list_differs "$name/$pin: $text"
    }
  }
}

if {$change_list ne ""} {
  say "Change list $change_list: [dict size $listed_pins] pins moved, $listed_others of them of design cells,\
    [dict size $listed_nets] new nets"
  say "Spares in use: [expr {[dict size $used_spares] ? [lsort -dictionary [dict keys $used_spares]] : "none"}]"
  say ""
}

# SPARES OUTSIDE A CLUSTER
foreach inst $strays {
  set name [$inst getName]
  set clocking [string match spare_ckbuf_* $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [drives_clock [$iterm getNet]]} {
      set clocking 1
    }
  }
  say [format "Spare outside a cluster: %-28s %-22s %s" $name [[$inst getMaster] getName] [place_of $inst]]
  if {$clocking} {
    fail clock_buffer "$name ([[$inst getMaster] getName]) at [place_of $inst] is a spare clock buffer"
  } else {
    fail stray "$name at [place_of $inst] belongs to no cluster"
  }
}

# CLUSTER CONTENTS
# Every input of a spare hangs on a tie-low net of its own cluster, which reaches nothing
# else, and every output is open, but for the flops' clock pins. Spare clock gates are
# judged further down, once the register sets are known.
set cluster_rows [dict create]
set cluster_problems [dict create]
set cluster_flops [dict create]
set cluster_gates [dict create]
set cluster_short [dict create]
set cluster_short_left [dict create]
set spare_flops {}

proc kinds_short {counts drives} {
  global kinds_needed
  set short {}
  dict for {kind least} $kinds_needed {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have < $least} {
      lappend short "$kind $have of $least"
    }
  }
  if {[llength $drives] >= 4 && [lindex $drives end-1] <= [lindex $drives 1]} {
    lappend short "inverters of one drive ($drives)"
  }
  return $short
}

foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set counts [dict create]
  set counts_left [dict create]
  set inverter_drives {}
  set drives_left {}
  set rows {}
  set problems {}
  set flops {}
  set gate_cells {}
  foreach inst $cells {
    set master [$inst getMaster]
    set kind [kind_of $master]
    lassign [parse_master [$master getName]] function drive cell_flavour
    dict incr counts $kind
    if {$kind eq "inverter"} {
      lappend inverter_drives $drive
    }
    if {![dict exists $used_spares [$inst getName]]} {
      dict incr counts_left $kind
      if {$kind eq "inverter"} {
        lappend drives_left $drive
      }
    }
    if {$cell_flavour ne $flavour} {
      lappend problems flavour "[$inst getName] is _$cell_flavour, not _$flavour"
    }
    if {$kind eq "clock_gate"} {
      lappend gate_cells $inst
      continue
    }
    set note {}
    set tied {}
    set moved {}
    set live_class [expr {$change_list eq "" ? "" : [dict exists $used_spares [$inst getName]] ? "list_differs" : "unnamed"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[is_listed $iterm]} {
        foreach text [listed_faults $iterm] {
          lappend problems list_differs "[pin_name $iterm]: $text"
        }
        if {[$iterm isOutputSignal] && [drives_clock $net]} {
          lappend problems clock_buffer "[pin_name $iterm] drives the clock net [$net getName], so [$inst getName] is a spare clock buffer"
        }
        lappend moved "$pin [net_text [listed_net $iterm]]"
        continue
      }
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
        } elseif {$live_class ne "" && ![is_tie_net $net]} {
          lappend problems $live_class "[pin_name $iterm] on the live net [$net getName], a connection that the change list does not make"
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
      if {[drives_clock $net]} {
        lappend problems clock_buffer "[pin_name $iterm] drives the clock net [$net getName], so [$inst getName] is a spare clock buffer"
      } elseif {$kind in {tie_low tie_high}} {
        set strangers [lmap other $others {
          set name [[$other getInst] getName]
          if {([$other isInputSignal] && [dict exists $spare_names $name] && [dict get $spare_names $name] eq $cluster) ||
              ([is_listed $other] && [listed_net $other] eq [$net getName])} {
            continue
          }
          pin_name $other
        }]
        set strangers [concat $strangers [lmap bterm [$net getBTerms] {$bterm getName}]]
        if {[llength $strangers]} {
          lappend problems [expr {$live_class eq "" ? "tie" : $live_class}] \
            "tie net [$net getName] also reaches [lrange $strangers 0 4]"
        }
        lappend note "drives [llength $others] inputs on [$net getName]"
      } elseif {$live_class ne ""} {
        lappend problems $live_class "output [pin_name $iterm] drives [llength $others] [expr {[llength $others] == 1 ? "pin" : "pins"}] on [$net getName],\
          a connection that the change list does not make"
      } elseif {$kind eq "scan_flop"} {
        lappend problems chain "[pin_name $iterm] reaches [llength $others] pins on [$net getName], so the flop sits on a chain"
      } else {
        lappend problems output "output [pin_name $iterm] is not open ([$net getName])"
      }
    }

    # Spare flops
    # A flop hangs directly on an ungated leaf that already clocks registers of the level,
    # or directly on a spare clock gate of its own cluster.
    if {$kind eq "scan_flop"} {
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      if {$net eq "NULL"} {
        lappend problems open "open clock [$inst getName]/CLK"
        lappend flops [list $inst "" "" ""]
        lappend rows [list $inst $kind "clock open"]
        continue
      }
      set driver [net_driver $net]
      set spare_gate ""
      if {$driver ne "" && [is_clock_gate [[$driver getInst] getMaster]] &&
          [dict exists $spare_names [[$driver getInst] getName]]} {
        set spare_gate [[$driver getInst] getName]
      }
      lassign [clock_root $net] port gates reason
      if {$spare_gate ne ""} {
        if {[dict get $spare_names $spare_gate] ne $cluster} {
          lappend problems flop_gated "[$inst getName] clocked behind $spare_gate, a spare gate of another cluster"
        }
        set gates [lrange $gates 1 end]
        lappend note "clock [$net getName] from [expr {$port eq "" ? "-" : $port}] behind $spare_gate"
      } else {
        set others {}
        set level_registers 0
        foreach iterm [$net getITerms] {
          if {$iterm eq $clock_pin || [$iterm isOutputSignal]} {
            continue
          }
          set sink [[$iterm getInst] getMaster]
          if {![is_register $sink] || [is_clock_gate $sink] || [[$iterm getMTerm] getName] ne "CLK"} {
            lappend others "[pin_name $iterm] ([$sink getName])"
          } elseif {![string match spare_* [[$iterm getInst] getName]]} {
            incr level_registers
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
        if {$driver ne "" && [string match spare_* [[$driver getInst] getName]]} {
          lappend problems clock_buffer "[$inst getName] clocked from [$net getName], which the spare [[$driver getInst] getName] drives"
        }
        if {$level_registers == 0} {
          lappend problems clock "[$inst getName] clocked from [$net getName], which clocks no register of the level"
        }
        lappend note "clock [$net getName] from [expr {$port eq "" ? "-" : $port}], $level_registers registers of the level on it"
      }
      if {[llength $gates]} {
        lappend problems flop_gated "[$inst getName] clocked behind the design clock gate [lindex $gates 0]"
      }
      if {$port eq ""} {
        lappend problems clock "[$inst getName] clock reaches no port: $reason"
      }
      lappend flops [list $inst $port [$net getName] $spare_gate]
    }
    if {[llength $tied]} {
      set note [linsert $note 0 "tied low $tied"]
    }
    if {[llength $moved]} {
      set note [linsert $note 0 "in use, listed [join $moved {, }]"]
    }
    lappend rows [list $inst $kind [join $note ", "]]
  }

  # Combinational kinds and ties
  set drives [lsort -real $inverter_drives]
  set short [kinds_short $counts $drives]
  dict set cluster_short_left $cluster [kinds_short $counts_left [lsort -real $drives_left]]
  if {[llength $short]} {
    lappend problems kinds "missing kinds: [join $short {, }]"
  }

  set points [lmap inst $cells {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set centroids $cluster [list $x $y]
  dict set cluster_points $cluster $points
  dict set cluster_counts $cluster $counts
  dict set cluster_drives $cluster $drives
  dict set cluster_rows $cluster $rows
  dict set cluster_problems $cluster $problems
  dict set cluster_flops $cluster $flops
  dict set cluster_gates $cluster $gate_cells
  dict set cluster_short $cluster $short
  lappend spare_flops {*}[lmap flop $flops {linsert $flop 1 $cluster}]
}
if {![dict size $clusters]} {
  fail empty "no spare cells"
  say "No spare cells (no instance named spare_cKK_*)"
}

# Distance from a point to a cluster: to its centroid, or to its nearest cell's centre where
# that is farther.
proc cluster_distance {cluster x y {bound Inf}} {
  global centroids cluster_points
  lassign [dict get $centroids $cluster] cx cy
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$distance > $bound} {
    return $distance
  }
  set nearest Inf
  foreach point [dict get $cluster_points $cluster] {
    set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
  }
  return [expr {max($distance, $nearest)}]
}

# DOMAINS
# A register belongs to its clock's domain, and a memory macro to clk. A combinational cell
# that registers launch into and that registers capture from, through combinational logic
# and data pins, takes the domains of both ends, so a cell on a crossing has both. A port or
# a hardened block ends a path without a domain, and a cell that has no register on its
# launch side or none on its capture side takes none. A register whose clock reaches no
# port ends a path with the domain "-". Spares in use are passed by as well, so that the
# domains, and the classes that rest on them, stay those of the layout before the change.
set captured_memo [dict create]
set launched_memo [dict create]

proc endpoint_domain {inst} {
  set master [$inst getMaster]
  if {[is_hardened $master]} {
    return none
  }
  if {[$master isBlock]} {
    return clk
  }
  if {[is_register $master]} {
    set domain [register_domain $inst]
    return [expr {$domain eq "" ? "-" : $domain}]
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
    if {[is_physical [$inst getMaster]] || [string match spare_* [$inst getName]]} {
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
  if {$driver ne "" && ![string match spare_* [[$driver getInst] getName]]} {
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
    set domain [register_domain $inst]
    return [list [expr {$domain eq "" ? "-" : $domain}]]
  }
  set launched [inputs_launched $inst]
  set captured {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend captured {*}[captured_by [$iterm getNet]]
    }
  }
  if {![llength $launched] || ![llength $captured]} {
    return {}
  }
  return [lsort -unique [concat $launched $captured]]
}

set cell_domains {}
set unknown {}
set domain_cells [dict create]
foreach inst $logic {
  set domains [domains_of_inst $inst]
  if {"-" in $domains} {
    lappend unknown [$inst getName]
    set domains [lsearch -all -inline -not -exact $domains -]
  }
  foreach domain $domains {
    dict incr domain_cells $domain
  }
  lappend cell_domains [list $inst $domains {*}[centre $inst]]
}
say "Logic cells by domain: [join [lmap {domain count} [lsort -stride 2 $domain_cells] {string cat $domain " " $count}] {, }];\
  [expr {[llength $logic] - [llength [lsearch -all -index 1 -not -exact $cell_domains {}]]}] cells with none"
if {[llength $unknown]} {
  say "Cells with a register whose clock reaches no port: [llength $unknown] [lrange $unknown 0 4]"
  fail domain "[llength $unknown] cells feed or are a register whose clock reaches no port"
}
say ""

# CLASS
# A cluster holds two spare flops of each domain that a logic cell within reach of it has,
# and a cluster without such a cell holds none. These rules hold on every spare, in use or
# not, and a cluster whose spares in use leave it short is reported as no longer complete.
set complete {}
set complete_left {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set class {}
  foreach entry $cell_domains {
    lassign $entry inst domains x y
    if {![llength $domains]} {
      continue
    }
    set missing_here [lmap domain $domains {expr {$domain in $class ? [continue] : $domain}}]
    if {![llength $missing_here]} {
      continue
    }
    if {[cluster_distance $cluster $x $y $reach_limit] <= $reach_limit} {
      lappend class {*}$missing_here
    }
  }
  set class [lsort -unique $class]
  dict set cluster_class $cluster $class

  set by_domain [dict create]
  foreach flop [dict get $cluster_flops $cluster] {
    lassign $flop inst port
    dict lappend by_domain $port $inst
  }
  set problems [dict get $cluster_problems $cluster]
  set short [dict get $cluster_short $cluster]
  if {![llength $class]} {
    foreach flop [dict get $cluster_flops $cluster] {
      lassign $flop inst port
      lappend problems logic_flop "[$inst getName] ([expr {$port eq "" ? "no domain" : $port}]) stands in a logic cluster"
    }
  }
  dict for {port flops} $by_domain {
    if {$port ni $class} {
      foreach inst $flops {
        lappend problems flop_domain "[$inst getName] is a flop of [expr {$port eq "" ? "no domain" : $port}], which no logic cell within $reach_limit um has"
      }
    }
  }
  foreach domain $class {
    set have [expr {[dict exists $by_domain $domain] ? [llength [dict get $by_domain $domain]] : 0}]
    if {$have < $flops_per_domain} {
      lappend short "$domain flops $have of $flops_per_domain"
      lappend problems flop_missing "$have spare flops of $domain, $flops_per_domain needed"
    } elseif {$have > $flops_per_domain} {
      lappend problems flop_extra "$have spare flops of $domain, exactly $flops_per_domain allowed"
    }
  }
  if {![llength $short]} {
    lappend complete $cluster
  }
  dict set cluster_problems $cluster $problems
  dict set cluster_short $cluster $short

  # What the cluster keeps once its spares in use are left out
  set short_left [dict get $cluster_short_left $cluster]
  foreach domain $class {
    set have 0
    if {[dict exists $by_domain $domain]} {
      foreach inst [dict get $by_domain $domain] {
        incr have [expr {![dict exists $used_spares [$inst getName]]}]
      }
    }
    if {$have < $flops_per_domain} {
      lappend short_left "$domain flops $have of $flops_per_domain"
    }
  }
  dict set cluster_short_left $cluster $short_left
  if {![llength $short] && ![llength $short_left]} {
    lappend complete_left $cluster
  }
}

# LOCAL SETS
# The registers a fix near a cluster would join: the domain's registers within reach of
# the cluster, or the nearest eight where fewer stand there.
set domain_registers [dict create]
foreach entry $registers {
  dict lappend domain_registers [lindex $entry 1] $entry
}
set local_sets [dict create]

proc local_set {cluster domain} {
  global local_sets domain_registers reach_limit local_fewest
  if {[dict exists $local_sets $cluster $domain]} {
    return [dict get $local_sets $cluster $domain]
  }
  set ranked {}
  if {[dict exists $domain_registers $domain]} {
    foreach entry [dict get $domain_registers $domain] {
      lassign $entry register - x y
      lappend ranked [list [cluster_distance $cluster $x $y] $entry]
    }
  }
  set ranked [lsort -real -index 0 $ranked]
  set near [lmap pair $ranked {expr {[lindex $pair 0] <= $reach_limit ? [lindex $pair 1] : [break]}}]
  set fallback [expr {[llength $near] < $local_fewest}]
  if {$fallback} {
    set near [lmap pair [lrange $ranked 0 [expr {$local_fewest - 1}]] {lindex $pair 1}]
  }
  dict set local_sets $cluster $domain [list $near $fallback]
  return [list $near $fallback]
}

# A register is gated when the trace from any of its clock pins to the port passes a
# clock gate. The memory macros' clock pins are named clk, wclk and rclk.
proc is_gated {inst} {
  global roots
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || !([$iterm getSigType] eq "CLOCK" || [regexp {^(CLK|[rw]?clk)$} $pin])} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $roots [$net getId]]} {
      dict set roots [$net getId] [clock_root $net]
    }
    if {[llength [lindex [dict get $roots [$net getId]] 1]]} {
      return 1
    }
  }
  return 0
}

proc gated_count {entries} {
  set count 0
  foreach entry $entries {
    incr count [is_gated [lindex $entry 0]]
  }
  return $count
}

# SPARE CLOCK GATES
# A spare gate serves one domain of its cluster, where more than half of the local set
# sits behind design clock gates. CLK taps a net that clocks a design gate within reach,
# ENA and SE hang on the cluster's own tie-high and tie-low, and GCLK clocks the cluster's
# spare flops and nothing else.
set gate_rows {}
set open_enables {}
set cluster_served [dict create]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set problems [dict get $cluster_problems $cluster]
  set rows [dict get $cluster_rows $cluster]
  set served [dict create]
  foreach gate [dict get $cluster_gates $cluster] {
    set name [$gate getName]
    set faults {}
    if {[[$gate getMaster] getName] ne $gate_cell} {
      lappend faults gate_cell "$name is [[$gate getMaster] getName], not the design gate cell $gate_cell"
    }

    # Tap
    set tap [[$gate findITerm CLK] getNet]
    set domain ""
    set design_gates {}
    if {$tap eq "NULL"} {
      lappend faults gate_tap "$name/CLK is open"
    } else {
      lassign [clock_root $tap] domain upstream reason
      if {$domain eq ""} {
        lappend faults gate_tap "$name/CLK on [$tap getName], which reaches no port: $reason"
      }
      if {[llength $upstream]} {
        lappend faults gate_tap "$name/CLK on [$tap getName], behind the clock gate [lindex $upstream 0]"
      }
      set nearest Inf
      foreach iterm [$tap getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_clock_gate [$sink getMaster]] || [[$iterm getMTerm] getName] ne "CLK" ||
            [dict exists $spare_names [$sink getName]]} {
          continue
        }
        set distance [cluster_distance $cluster {*}[centre $sink]]
        set nearest [expr {min($nearest, $distance)}]
        if {$distance <= $reach_limit} {
          lappend design_gates [list [$sink getName] $distance]
        }
      }
      if {![llength $design_gates]} {
        lappend faults gate_tap "$name/CLK on [$tap getName], which clocks no design clock gate within $reach_limit um of $cluster\
          ([expr {$nearest == Inf ? "none at all" : [format "nearest %.2f um" $nearest]}])"
      }
    }

    # Enables
    set ties {}
    foreach {pin wanted} {ENA tie_high SE tie_low} {
      set net [[$gate findITerm $pin] getNet]
      if {[is_listed [$gate findITerm $pin]]} {
        foreach text [listed_faults [$gate findITerm $pin]] {
          lappend faults list_differs "$name/$pin: $text"
        }
        lappend ties "$pin listed"
        continue
      }
      if {$net eq "NULL"} {
        lappend faults gate_open "$name/$pin is open"
        continue
      }
      set driver [net_driver $net]
      set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] ne "OUTPUT" ? [$bterm getName] : [continue]}}]
      if {[llength $ports]} {
        lappend faults gate_live "$name/$pin on [$net getName], driven by the port [lindex $ports 0]"
      } elseif {$driver eq ""} {
        lappend faults gate_open "$name/$pin on [$net getName], which nothing drives"
      } elseif {![dict exists $spare_names [[$driver getInst] getName]]} {
        lappend faults gate_live "$name/$pin on [$net getName], driven by [pin_name $driver] ([[[$driver getInst] getMaster] getName])"
      } else {
        set source [$driver getInst]
        set source_kind [kind_of [$source getMaster]]
        if {$source_kind ne $wanted || [dict get $spare_names [$source getName]] ne $cluster} {
          lappend faults gate_tie "$name/$pin on [$net getName] from [$source getName] ($source_kind of [dict get $spare_names [$source getName]]),\
            not on the $wanted of $cluster"
        } else {
          lappend ties "$pin [string map {_ -} $wanted]"
        }
      }
    }

    # Load
    set gclk [[$gate findITerm GCLK] getNet]
    set behind {}
    if {$gclk ne "NULL"} {
      set strangers {}
      foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[kind_of [$sink getMaster]] eq "scan_flop" && [[$iterm getMTerm] getName] eq "CLK" &&
            [dict exists $spare_names [$sink getName]] && [dict get $spare_names [$sink getName]] eq $cluster} {
          lappend behind [$sink getName]
        } else {
          lappend strangers "[pin_name $iterm] ([[$sink getMaster] getName])"
        }
      }
      foreach bterm [$gclk getBTerms] {
        lappend strangers "port [$bterm getName]"
      }
      if {[llength $strangers]} {
        lappend faults gate_load "$name/GCLK on [$gclk getName] also reaches [lrange $strangers 0 2]"
      }
    }
    if {![llength $behind]} {
      lappend faults gate_empty "$name has no spare flop of $cluster behind it"
    }

    # Gating of the local set
    set measure -
    set fallback 0
    if {$domain ne ""} {
      lassign [local_set $cluster $domain] near fallback
      set gated [gated_count $near]
      set measure "$gated/[llength $near]"
      if {2 * $gated <= [llength $near]} {
        lappend faults gate_unneeded "$name taps $domain, but only $gated of the [llength $near] $domain registers near $cluster\
          sit behind design clock gates"
      }
      if {[dict exists $served $domain]} {
        lappend faults gate_extra "$name is a second spare gate of $domain in $cluster, after [dict get $served $domain]"
      } else {
        dict set served $domain $name
      }
    }

    set accepted [expr {![llength $faults]}]
    if {$accepted} {
      lappend open_enables [$gate findITerm ENA]
    }
    set tap_name [expr {$tap eq "NULL" ? "-" : [$tap getName]}]
    lappend gate_rows [list $name $cluster $tap_name [expr {$domain eq "" ? "-" : $domain}] $measure $fallback $behind $accepted]
    set nearest_gate [lindex [lsort -real -index 1 $design_gates] 0]
    lappend rows [list $gate clock_gate [join [list \
      "tap $tap_name ([llength $design_gates] design gates within reach[expr {[llength $nearest_gate] ?
        [format ", nearest %s at %.2f um" {*}$nearest_gate] : ""}])" \
      "local set $measure gated[expr {$fallback ? " (nearest $local_fewest)" : ""}]" \
      "tied [expr {[llength $ties] ? [join $ties {, }] : "-"}]" \
      "flops [expr {[llength $behind] ? $behind : "-"}]"] ", "]]
    lappend problems {*}$faults
  }
  dict set cluster_rows $cluster $rows
  dict set cluster_problems $cluster $problems
  dict set cluster_served $cluster $served
}

# CLUSTER REPORT
set unserved_sets 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  lassign [dict get $centroids $cluster] x y
  set class [dict get $cluster_class $cluster]
  set short [dict get $cluster_short $cluster]
  set short_left [dict get $cluster_short_left $cluster]
  say [format "Cluster %s: %d cells, centroid (%.2f, %.2f), %s, %s" $cluster [llength [dict get $clusters $cluster]] $x $y \
    [expr {[llength $class] ? "flop cluster of [join $class {, }]" : "logic cluster"}] \
    [expr {[llength $short] ? "incomplete ([join $short {, }])" :
      [llength $short_left] ? "no longer complete after the change ([join $short_left {, }])" : "complete"}]]
  say "  kinds: [join [lmap {kind count} [lsort -stride 2 -index 0 [dict get $cluster_counts $cluster]] {string cat $kind " " $count}] {, }];\
    inverter drives [dict get $cluster_drives $cluster]"
  foreach domain $class {
    lassign [local_set $cluster $domain] near fallback
    set gated [gated_count $near]
    set served [dict get $cluster_served $cluster]
    if {![dict exists $served $domain] && 2 * $gated > [llength $near]} {
      incr unserved_sets
    }
    say [format "  local set of %s: %d registers%s, %d behind design clock gates, %s" $domain [llength $near] \
      [expr {$fallback ? " (nearest $local_fewest)" : " within reach"}] $gated \
      [expr {[dict exists $served $domain] ? "spare gate [dict get $served $domain]" :
        2 * $gated > [llength $near] ? "mostly gated with no spare gate" : "no spare gate"}]]
  }
  foreach row [lsort -index 1 [dict get $cluster_rows $cluster]] {
    lassign $row inst kind note
    say [format "  %-28s %-10s %-28s %-18s %s" [$inst getName] $kind [[$inst getMaster] getName] [place_of $inst] $note]
  }
  foreach {class problem} [dict get $cluster_problems $cluster] {
    say "  FAIL $problem"
    fail $class "$cluster: $problem"
  }
}
say ""

# CLOCK ARRIVALS
# Each spare flop is timed with the level's parasitics and functional constraints, with the
# tree taken as built. Its arrival is held against the mean of its domain's registers within
# reach of its cluster, or of the nearest eight where fewer stand there, and against the
# mean of all the domain's registers. The latencies come from the constraints' own clock
# arrival procedures, which the port budgets use too. Memory macros join them at their
# clock pins, with the mean of the pins where a macro has two.
set local_worst 0.0
set domain_worst_arrival 0.0
if {[llength $spare_flops]} {
  foreach corner $corners {
    read_spef -corner $corner [dict get $spefs $corner]
  }

  # Enables taken off their ties
  # The timer carries the tie-high at ENA into the gate and disables its CLK to GCLK arc,
  # which would leave every flop behind a spare gate without a rising arrival. ENA of each
  # spare gate that passed its checks is therefore disconnected, in memory only, before the
  # constraints are read. Later is too late, because the timer keeps the constants it has
  # once propagated. A gate that failed keeps its connections, so its flops may go untimed
  # and fail.
  set accepted_gates {}
  foreach iterm $open_enables {
    lappend accepted_gates [[$iterm getInst] getName]
    $iterm disconnect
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

  # Latencies by instance
  set latency [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin times} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict for {corner time} $times {
        dict set latency [[$iterm getInst] getName] $clock $corner [expr {1e12 * $time}]
      }
    }
  }
  foreach master_name [lsort -unique [lmap entry $registers {
      expr {[[[lindex $entry 0] getMaster] isBlock] ? [[[lindex $entry 0] getMaster] getName] : [continue]}}]] {
    foreach cell [get_cells -quiet -filter "ref_name == $master_name" *] {
      set name [[sta::sta_to_db_inst $cell] getName]
      set sums [dict create]
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {![sta::is_clock $pin]} {
          continue
        }
        dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
          dict for {corner time} $times {
            dict lappend sums $clock $corner [expr {1e12 * $time}]
          }
        }
      }
      dict for {clock corner_times} $sums {
        dict for {corner values} $corner_times {
          dict set latency $name $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        say "Memory macro $name at its clock pins: [join [lmap {corner time} [dict get $latency $name $clock] {format "%s %.1f ps" $corner $time}] {, }] ($clock)"
      }
    }
  }

  # Means over a register set: {corner mean ...}, with the registers that have no arrival
  # listed, so that no mean rests on a part of its set.
  proc set_mean {entries clock} {
    global latency corners
    set means {}
    set lacking {}
    foreach corner $corners {
      set values {}
      foreach entry $entries {
        set name [[lindex $entry 0] getName]
        if {[dict exists $latency $name $clock $corner]} {
          lappend values [dict get $latency $name $clock $corner]
        } else {
          lappend lacking $name
        }
      }
      if {[llength $values]} {
        dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
    return [list $means [lsort -unique $lacking]]
  }

  set domain_means [dict create]
  foreach domain [lsort [dict keys $domain_registers]] {
    if {$domain eq "-" || ![dict exists $clock_of_port $domain]} {
      continue
    }
    set clock [dict get $clock_of_port $domain]
    lassign [set_mean [dict get $domain_registers $domain] $clock] means lacking
    dict set domain_means $domain $means
    say "Mean clock arrival of $clock over [llength [dict get $domain_registers $domain]] registers, spares left out:\
      [join [lmap {corner mean} $means {format "%s %.1f ps" $corner $mean}] {, }]"
    if {[llength $lacking]} {
      say "  [llength $lacking] $domain registers without an arrival: [lrange $lacking 0 4]"
      fail registers "[llength $lacking] of the $domain registers have no arrival ([lrange $lacking 0 2])"
    }
  }
  say ""
  say "Clock arrivals of the spare flops (ps), against the mean of the domain's registers near the\
    cluster ($local_limit ps allowed) and the domain's mean ($domain_limit ps allowed). Registers\
    near: within $reach_limit um of the cluster, or the nearest $local_fewest."
  say [format "  %-24s %-6s %-7s %5s %-8s %7s %7s %7s %7s %7s %7s %7s %7s" flop domain cluster count fallback \
    "SS" "SS near" "SS off" "SS dom" "FF" "FF near" "FF off" "FF dom"]
  set local_means_of [dict create]
  set flop_cells [dict create]
  set local_misses 0
  set domain_misses 0
  foreach flop $spare_flops {
    lassign $flop inst cluster port net_name spare_gate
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

    # Registers near the cluster
    lassign [local_set $cluster $port] near fallback
    if {![dict exists $local_means_of $cluster $port]} {
      dict set local_means_of $cluster $port [set_mean $near $clock]
    }
    lassign [dict get $local_means_of $cluster $port] local_means lacking
    if {![llength $near]} {
      fail registers "$name: $port has no registers to take a mean over"
    } elseif {[llength $lacking]} {
      fail registers "$name: [llength $lacking] of the $port registers near $cluster have no arrival ([lrange $lacking 0 2])"
    }
    set arrivals [expr {[dict exists $latency $name $clock] ? [dict get $latency $name $clock] : {}}]
    set cells {}
    foreach corner $corners {
      if {![dict exists $arrivals $corner]} {
        fail arrival "$name: no $corner arrival of $clock[expr {$spare_gate ne "" && $spare_gate ni $accepted_gates ?
          ", behind $spare_gate, which failed and keeps its enable on its net" : ""}]"
        lappend cells - - - -
        continue
      }
      set arrival [dict get $arrivals $corner]
      if {![dict exists $local_means $corner] || ![dict exists $domain_means $port $corner]} {
        fail registers "$name: no $corner mean of $clock over the registers [expr {[dict exists $local_means $corner] ? "of the domain" : "near $cluster"}]"
        lappend cells [format %.1f $arrival] - - -
        continue
      }
      set local_mean [dict get $local_means $corner]
      set local_off [expr {$arrival - $local_mean}]
      set domain_off [expr {$arrival - [dict get $domain_means $port $corner]}]
      set local_worst [expr {max($local_worst, abs($local_off))}]
      set domain_worst_arrival [expr {max($domain_worst_arrival, abs($domain_off))}]
      if {abs($local_off) > $local_limit} {
        incr local_misses
        fail arrival_local [format "%s: %s arrival %.1f ps, %+.1f ps from the mean of %d %s registers near %s" \
          $name $corner $arrival $local_off [llength $near] $clock $cluster]
      }
      if {abs($domain_off) > $domain_limit} {
        incr domain_misses
        fail arrival_domain [format "%s: %s arrival %.1f ps, %+.1f ps from the mean of %s" $name $corner $arrival $domain_off $clock]
      }
      lappend cells [format %.1f $arrival] [format %.1f $local_mean] [format %+.1f $local_off] [format %+.1f $domain_off]
    }
    say [format "  %-24s %-6s %-7s %5d %-8s %7s %7s %7s %7s %7s %7s %7s %7s" $name $clock $cluster [llength $near] \
      [expr {$fallback ? "nearest" : "-"}] {*}$cells]
    dict set flop_cells $name $cells
  }
  say [format "Arrivals of %d spare flops: worst %.1f ps from a local mean (%d corner misses), worst %.1f ps from a domain's mean (%d corner misses)" \
    [llength $spare_flops] $local_worst $local_misses $domain_worst_arrival $domain_misses]
  say ""

  # Spare clock gates
  if {[llength $gate_rows]} {
    say "Spare clock gates, with the registers of the local set behind design clock gates, and the arrivals (ps) of\
      the flops behind each gate against the local mean and the domain's mean"
    say [format "  %-18s %-7s %-24s %-6s %-8s %-8s %-24s %7s %7s %7s %7s %7s %7s %7s %7s" gate cluster tap domain gated verdict \
      flop "SS" "SS near" "SS off" "SS dom" "FF" "FF near" "FF off" "FF dom"]
    foreach row $gate_rows {
      lassign $row name cluster tap domain measure fallback behind accepted
      set verdict [expr {$accepted ? "accepted" : "failed"}]
      if {![llength $behind]} {
        say [format "  %-18s %-7s %-24s %-6s %-8s %-8s %-24s" $name $cluster $tap $domain $measure $verdict -]
      }
      foreach flop $behind {
        set cells [expr {[dict exists $flop_cells $flop] ? [dict get $flop_cells $flop] : [lrepeat 8 -]}]
        say [format "  %-18s %-7s %-24s %-6s %-8s %-8s %-24s %7s %7s %7s %7s %7s %7s %7s %7s" $name $cluster $tap $domain \
          $measure $verdict $flop {*}$cells]
      }
    }
    say ""
  }
}

# REACH
# Every logic cell reaches a complete cluster of either class, and a spare flop of each of
# its domains. Taps, fill, decaps, macros, hardened blocks and the spares themselves are no
# logic cells.
proc reach_over {complete flops_of} {
  global cell_domains reach_limit
  set cluster_worst [list -1 "" ""]
  set domain_worst [dict create]
  set domain_fewest [dict create]
  set far_cells 0
  foreach entry $cell_domains {
    lassign $entry inst domains x y
    set best Inf
    foreach cluster $complete {
      set best [expr {min($best, [cluster_distance $cluster $x $y $best])}]
    }
    if {$best > [lindex $cluster_worst 0]} {
      set cluster_worst [list $best [$inst getName] [list $x $y]]
    }
    set far [expr {$best > $reach_limit}]
    foreach domain $domains {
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
  return [list $cluster_worst $domain_worst $domain_fewest $far_cells]
}

set flops_of [dict create]
set flops_left [dict create]
foreach flop $spare_flops {
  lassign $flop inst cluster port
  dict lappend flops_of $port [centre $inst]
  if {![dict exists $used_spares [$inst getName]]} {
    dict lappend flops_left $port [centre $inst]
  }
}
lassign [reach_over $complete $flops_of] cluster_worst domain_worst domain_fewest far_cells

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

# Reach after the change
# Only the clusters that the spares in use leave complete, and the spare flops not in use,
# count here. The reach they give is reported and not held to the limit.
set after_note ""
if {$change_list ne ""} {
  lassign [reach_over $complete_left $flops_left] left_worst left_domain_worst left_fewest left_far
  set no_longer [lmap cluster $complete {expr {$cluster in $complete_left ? [continue] : $cluster}}]
  say ""
  say "Reach after the change, over the spares not in use"
  say "  to a complete cluster ([llength $complete_left] of [dict size $clusters]): [reach_text $left_worst]"
  say "  clusters no longer complete: [expr {[llength $no_longer] ? [join $no_longer {, }] : "none"}]"
  set left_reach [lindex $left_worst 0]
  foreach domain [lsort [dict keys $left_domain_worst]] {
    set count [expr {[dict exists $flops_left $domain] ? [llength [dict get $flops_left $domain]] : 0}]
    lassign [dict get $left_fewest $domain] fewest fewest_name
    say "  to a spare flop of $domain ($count flops): [reach_text [dict get $left_domain_worst $domain]];\
      fewest $domain flops within reach $fewest ($fewest_name)"
    set left_reach [expr {max($left_reach, [lindex [dict get $left_domain_worst $domain] 0])}]
  }
  say "  cells out of reach: $left_far"
  set after_note [format "after the change: %d spares in use, %d clusters complete, no longer complete %s, worst reach %s um, %d cells out of reach" \
    [dict size $used_spares] [llength $complete_left] [expr {[llength $no_longer] ? [join $no_longer " "] : "none"}] \
    [expr {$left_reach < 0 || $left_reach == Inf ? "-" : [format %.2f $left_reach]}] $left_far]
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

set flop_clusters [llength [lmap cluster [dict keys $clusters] {expr {[llength [dict get $cluster_class $cluster]] ? $cluster : [continue]}}]]
set note [format "%d clusters (%d complete, %d with flops), %d spare flops, %d spare clock gates, worst reach %s um" \
  [dict size $clusters] [llength $complete] $flop_clusters [llength $spare_flops] [llength $gate_rows] $figure]
if {$unserved_sets} {
  append note ", $unserved_sets mostly gated local sets without a spare gate"
}
if {[llength $spare_flops]} {
  append note [format ", arrivals within %.1f ps of the local means and %.1f ps of the domain means" $local_worst $domain_worst_arrival]
}
if {$after_note ne ""} {
  append note "; $after_note"
}
if {$count} {
  set tally [join [lmap {class number} $classes {string cat $class " " $number}] ", "]
  result $figure FAIL "$count failed items ($tally), first [lindex $failures 1]; $note"
  exit 1
}
result $figure PASS $note
