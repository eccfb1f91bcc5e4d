# SPARE CLUSTERS ON A FINISHED LAYOUT
# The procedures of release 1.2's spare stage. scripts/spare_plan.py chooses the clusters'
# places and the clock leaves of their flops from what spare_export writes; the level's own
# script sets what differs between the levels and calls spare_run.

# CLUSTER
# Role, cell and count of every cluster. The flops follow, two for each clock domain that
# the plan gives the cluster; a logic cluster has none.
set spare_roles {
  inv0 INVx1  inv1 INVx1  inv2 INVx4  inv3 INVx4
  buf0 BUFx2  buf1 BUFx2
  nand2_0 NAND2x1  nand2_1 NAND2x1  nor2_0 NOR2x1  nor2_1 NOR2x1
  nand3 NAND3x1  nor3 NOR3x1  xor2 XOR2x1  xnor2 XNOR2x1
  aoi22 AOI22x1  oai22 OAI22x1  ao21 AO21x1  oa21 OA21x2
  tielo TIELOx1  tiehi TIEHIx1
}
set spare_flop SDFHx1
set spare_flops_per_domain 2
# A spare clock gate is the cell of the design's clock gate wrapper, flavour and all.
set spare_gate_cell ICGx1_ASAP7_75t_R
set spare_reach 25.0        ;# um, Manhattan, from any logic cell
set spare_plan_reach 20.0   ;# um, what the plan covers, leaving room for the cluster's spread
set spare_plan_spacing 18   ;# um between the points of the plan's diamond lattice
set spare_plan_snap 4       ;# um that a point may move to find room
set spare_plan_local_tolerance 8.0    ;# ps, what the plan accepts for a leaf with its added branch
set spare_plan_domain_tolerance 17.0
# What two spare flops and their branch add to a leaf's mean arrival, as ps and ps/um of the
# branch's length at SS and at FF. Fitted on the first spare builds: the worst residual was
# 1.8 ps, which the plan's tolerances leave.
set spare_wire_model {1.5 0.135 0.8 0.095}
# What a spare gate and its two flops add to the arrival at the tap's nearest load, as ps
# and ps/um of the branch to the gate at SS and at FF. Fitted on the first build with spare
# gates, both levels: the gate's clock arc, its flops and the tap net's own shift.
set spare_gate_model {31.0 0.21 15.0 0.11}

set spare_cells {}
set spare_gates {}
set spare_spef {}
set spare_points {}
set spare_touched_nets [dict create]

proc spare_block {} {
  return [ord::get_db_block]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The threshold flavour that most of the level's cells use.
proc spare_flavour {} {
  set counts [dict create]
  foreach inst [[spare_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set best ""
  dict for {vt count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $vt
    }
  }
  return $best
}

# The clock port behind a clock net, through buffers, inverters and clock gates, whether a
# gate stood on the way, and the gate nearest the net.
proc spare_clock_root {net} {
  set gated 0
  set gate -
  while {1} {
    set driver [spare_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return [list "" $gated $gate]
      }
      return [list [[lindex $bterms 0] getName] $gated $gate]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$gated} {
        set gate [$cell getName]
      }
      set gated 1
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [list "" $gated $gate]
    }
    if {$net eq "NULL"} {
      return [list "" $gated $gate]
    }
  }
}

proc spare_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "spares: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc spare_is_register_clock {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  return [get_property [get_pins [$iterm getName]] is_register_clock]
}

# Every clock net that drives register clock pins, with its root, whether a gate stands
# above it, whether all its loads are register clock pins, and each register's arrival.
proc spare_clock_leaves {corners} {
  set leaves {}
  foreach net [[spare_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[spare_is_register_clock $iterm]} {
        lappend registers $iterm
      } else {
        set pure 0
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    lassign [spare_clock_root $net] root gated gate
    set arrivals {}
    foreach iterm $registers {
      set pin [$iterm getName]
      lappend arrivals [list [[$iterm getInst] getName] {*}[spare_center [$iterm getInst]] \
        {*}[lmap corner $corners {spare_arrival $pin $corner}]]
    }
    lappend leaves [list [$net getName] $root $gated $pure $arrivals $gate]
  }
  return $leaves
}

# DESIGN CLOCK GATES
# Every clock gate of the design with its domain and the arrival at its clock pin, and every
# load of a net that drives one, where a spare clock gate may tap the tree.
proc spare_design_gates {corners} {
  set gates {}
  set taps [dict create]
  foreach inst [[spare_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set root [lindex [spare_clock_root $net] 0]
    set box [$clock getBBox]
    lappend gates [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [$net getName] [expr {$root eq "" ? "-" : $root}] \
      {*}[lmap corner $corners {spare_arrival [$clock getName] $corner}]]
    dict set taps [$net getName] $net
  }
  set loads {}
  dict for {name net} $taps {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      lappend loads [list $name [$iterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] {*}[lmap corner $corners {spare_arrival [$iterm getName] $corner}]]
    }
  }
  return [list $gates $loads]
}

# Memory macros count as registers of the clock at their clock pin; hardened blocks do not.
proc spare_macro_clocks {corners} {
  set macros {}
  foreach inst [[spare_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ([info exists ::hardened_blocks] && [$master getName] in $::hardened_blocks)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set root [lindex [spare_clock_root $net] 0]
      if {$root eq ""} {
        error "spares: the clock of [$iterm getName] reaches no port"
      }
      set box [$iterm getBBox]
      lappend macros [list [$inst getName] $root [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] {*}[lmap corner $corners {spare_arrival [$iterm getName] $corner}]]
    }
  }
  return $macros
}

# PLAN INPUT
# Rows, cells with their pins, keep-outs, the cluster's cells and the clock leaves, for
# scripts/spare_plan.py.
proc spare_export {file keepouts corners} {
  global spare_roles spare_flop
  set block [spare_block]
  set out [open $file w]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  puts $out "dbu $dbu"
  puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $out "row $x $y [$row getSiteCount] [$row getSpacing] [$site getWidth] [$site getHeight] [$row getOrient]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind [expr {[info exists ::hardened_blocks] && [$master getName] in $::hardened_blocks ? "block" : "macro"}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp5)} [$master getName]]} {
      set kind physical
    } else {
      set kind cell
    }
    puts $out "inst [$inst getName] [$master getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$kind eq "physical"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set dir [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      set clock [expr {[$iterm isInputSignal] && (($kind eq "cell" && [spare_is_register_clock $iterm]) ||
        ($kind eq "macro" && [$net getSigType] eq "CLOCK"))}]
      puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $dir $clock [$net getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      puts $out "port [$bterm getName] [string tolower [$bterm getIoType]] [[$bterm getNet] getName]"
    }
  }
  foreach keepout $keepouts {
    puts $out "keepout $keepout"
  }
  set vt [spare_flavour]
  foreach {role cell} [concat $spare_roles [list flop $spare_flop]] {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "spares: no cell ${cell}_ASAP7_75t_$vt"
    }
    puts $out "spare $role [$master getName] [$master getWidth] [$master getHeight]"
  }
  set master [spare_gate_master]
  puts $out "spare gate [$master getName] [$master getWidth] [$master getHeight]"
  foreach macro [spare_macro_clocks $corners] {
    puts $out "macro_clock [join $macro]"
  }
  lassign [spare_design_gates $corners] gates loads
  foreach gate $gates {
    puts $out "gate [join $gate]"
  }
  foreach load $loads {
    puts $out "tap_load [join $load]"
  }
  foreach leaf [spare_clock_leaves $corners] {
    lassign $leaf net root gated pure arrivals gate
    puts $out "leaf $net $root $gated $pure $gate"
    foreach arrival $arrivals {
      puts $out "sink $net $arrival"
    }
  }
  close $out
}

# KEEP-OUTS
# The hold-buffer bands in front of the macros' pin faces are the soft blockages of the
# band's width; halos have no rows. The channels between neighbouring hardened blocks are
# kept free as well.
proc spare_keepouts {} {
  global hold_band_width macro_halo hardened_blocks
  set block [spare_block]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([$box getDX] - [dbu $hold_band_width]) <= 1} {
      lappend keepouts "[$box xMin] [$box yMin] [$box xMax] [$box yMax] hold_band"
    }
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[info exists hardened_blocks] && [[$inst getMaster] getName] in $hardened_blocks} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocks [lsort -integer -index 0 $blocks]
  set halo [dbu $macro_halo]
  for {set i 1} {$i < [llength $blocks]} {incr i} {
    lassign [lindex $blocks [expr {$i - 1}]] x0 y0 x1 y1
    lassign [lindex $blocks $i] u0 v0 u1 v1
    lappend keepouts "$x1 [expr {min($y0, $v0) - $halo}] $u0 [expr {max($y1, $v1) + $halo}] channel"
  }
  return $keepouts
}

# CLUSTERS
proc spare_touch {net} {
  global spare_touched_nets
  dict set spare_touched_nets [$net getName] 1
}

proc spare_add {name master x y} {
  global spare_cells
  set inst [odb::dbInst_create [spare_block] $master $name]
  if {$inst eq "NULL"} {
    error "spares: could not create $name"
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend spare_cells $inst
  return $inst
}

# A cluster of the roles' cells and its flops about (x, y), every input tied low through
# the cluster's own tie cell and each flop clocked from its leaf.
proc spare_cluster {index x y flops} {
  global spare_roles spare_flop spare_flops_per_domain
  set block [spare_block]
  set db [ord::get_db]
  set vt [spare_flavour_cached]
  set prefix [format "spare_c%02d" $index]
  lappend ::spare_points [list $x $y]
  set cells {}
  foreach {role cell} $spare_roles {
    lappend cells [spare_add ${prefix}_$role [$db findMaster ${cell}_ASAP7_75t_$vt] $x $y]
  }
  set number 0
  set gates 0
  set high ""
  foreach flop $flops {
    lassign $flop domain net tap
    set clock [$block findNet $net]
    if {$clock eq "NULL"} {
      error "spares: no clock net $net for $prefix"
    }
    spare_touch $clock
    # A tap: the flops hang behind a spare clock gate on that net, always open, its enable
    # tied high and its test enable low by the cluster's ties.
    if {$tap eq "gate"} {
      if {$high eq ""} {
        set high [odb::dbNet_create $block ${prefix}_hi]
        [[$block findInst ${prefix}_tiehi] findITerm H] connect $high
        spare_touch $high
      }
      set gate [spare_add ${prefix}_cg$gates [spare_gate_master] $x $y]
      set gated [odb::dbNet_create $block ${prefix}_gclk$gates]
      $gated setSigType CLOCK
      [$gate findITerm CLK] connect $clock
      [$gate findITerm ENA] connect $high
      [$gate findITerm GCLK] connect $gated
      lappend cells $gate
      lappend ::spare_gates $gate
      spare_touch $gated
      set clock $gated
      incr gates
    }
    for {set i 0} {$i < $spare_flops_per_domain} {incr i} {
      set inst [spare_add ${prefix}_ff$number [$db findMaster ${spare_flop}_ASAP7_75t_$vt] $x $y]
      lappend cells $inst
      [$inst findITerm CLK] connect $clock
      incr number
    }
  }
  set low [odb::dbNet_create $block ${prefix}_lo]
  [[$block findInst ${prefix}_tielo] findITerm L] connect $low
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        $iterm connect $low
      }
    }
  }
  spare_touch $low
}

proc spare_gate_master {} {
  set master [[ord::get_db] findMaster $::spare_gate_cell]
  if {$master eq "NULL"} {
    error "spares: no cell $::spare_gate_cell"
  }
  return $master
}

proc spare_flavour_cached {} {
  global spare_vt
  if {![info exists spare_vt]} {
    set spare_vt [spare_flavour]
  }
  return $spare_vt
}

# LEGALIZATION
# The spares go to the nearest free sites outside the keep-outs, with every other cell
# locked. They stay locked afterwards, and are don't-touch.
proc spare_legalize {keepouts} {
  global spare_cells
  set block [spare_block]
  set new [dict create]
  foreach inst $spare_cells {
    dict set new [$inst getName] 1
  }
  # A channel that the plan gave a cluster, for a logic cell in it that nothing else
  # reaches, stays open.
  set blockages {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 kind
    set planned 0
    foreach point $::spare_points {
      lassign $point x y
      set planned [expr {$planned || ($kind eq "channel" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)}]
    }
    if {$planned} {
      puts "spares: the $kind at [microns $x0] [microns $y0] stays open for a planned cluster"
      continue
    }
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $spare_cells {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  check_placement -verbose
}

# ROUTING
# The tie nets are new; the clock leaves lose their wires and are routed again with the
# spares' pins.
proc spare_unroute {} {
  global spare_touched_nets
  foreach name [dict keys $spare_touched_nets] {
    set wire [[[spare_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $spare_touched_nets]
}

# CLOCK ARRIVALS
# Each clock net that gained a flop: the rule it is routed with, and the arrival at every
# sink at each corner.
proc spare_report_clocks {file corners nets} {
  set out [open $file w]
  puts $out "# net\trule\tsink\t[join $corners \t]"
  foreach name [lsort $nets] {
    set net [[spare_block] findNet $name]
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        puts $out "$name\t$rule\t[$iterm getName]\t[join [lmap corner $corners {spare_arrival [$iterm getName] $corner}] \t]"
      }
    }
  }
  close $out
}

# The registers behind a clock gate, through the buffers and inverters of its tree.
proc spare_gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[spare_is_register_clock $iterm]} {
        lappend registers $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# The timer takes the clock through a gate whose enable is tied high as a constant and
# gives its registers no rising edge, though the gate always passes the clock. The spare
# gates' enables are therefore opened around a measurement, which then sees the gate's
# plain clock arc, and tied again after it. A net that loses a pin loses its parasitics, so
# the last extraction (spare_spef: a file for each corner) is read again after that.
proc spare_with_gates_open {script} {
  set ties {}
  foreach gate $::spare_gates {
    set enable [$gate findITerm ENA]
    lappend ties $gate $enable [$enable getNet] [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $enable disconnect
  }
  set failed [catch {uplevel 1 $script} message options]
  foreach {gate enable net protected} $ties {
    $enable connect $net
    $gate setDoNotTouch $protected
  }
  if {[llength $ties]} {
    dict for {corner file} $::spare_spef {
      read_spef -corner $corner $file
    }
  }
  return -options $options $message
}

# The registers behind every clock gate on each tap net, the spare gates included, with
# their arrivals at each corner.
proc spare_report_gated {file corners taps} {
  set out [open $file w]
  puts $out "# tap	gate	sink	[join $corners \t]"
  spare_with_gates_open {
    foreach name [lsort $taps] {
      foreach iterm [[[spare_block] findNet $name] getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
          continue
        }
        foreach register [spare_gate_registers $gate] {
          puts $out "$name\t[$gate getName]\t[$register getName]\t[join [lmap corner $corners {spare_arrival [$register getName] $corner}] \t]"
        }
      }
    }
  }
  close $out
}

# The plan names the clock leaves and tap nets first, so that their arrivals are reported
# before the spares join them.
proc spare_plan_clocks {nets {taps {}}} {
  global spare_clock_nets spare_tap_nets build_dir repair_corners
  set spare_clock_nets $nets
  set spare_tap_nets $taps
  spare_report_clocks $build_dir/spare_clocks_before.tsv $repair_corners $nets
  spare_report_gated $build_dir/spare_gated_before.tsv $repair_corners $taps
}

proc spare_misses {} {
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

# REPAIR
# Only where a corner misses: buffers go into free sites and cells are resized, with every
# other cell locked; nothing is removed, cloned or swapped. A resized cell that no longer
# fits its site stops the stage.
proc spare_repair {} {
  global eco_setup_margin eco_hold_margin
  set block [spare_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  eco_route
}

# THE STAGE
proc spare_run {} {
  global build_dir root spare_cells repair_corners spare_plan_reach spare_reach level
  global spare_plan_spacing spare_plan_snap spare_plan_local_tolerance spare_plan_domain_tolerance spare_wire_model
  global spare_gate_model
  global macro_access_blocked_layer
  remove_fillers
  set keepouts [spare_keepouts]
  puts "spares: [llength $keepouts] keep-outs"
  spare_export $build_dir/spare_plan_input.txt $keepouts $repair_corners
  exec python3 $root/scripts/spare_plan.py --input $build_dir/spare_plan_input.txt \
    --reach $spare_plan_reach --rule-reach $spare_reach --spacing $spare_plan_spacing --snap $spare_plan_snap \
    --local-tolerance $spare_plan_local_tolerance --domain-tolerance $spare_plan_domain_tolerance \
    --wire-model [join $spare_wire_model ,] --gate-model [join $spare_gate_model ,] --level $level \
    --tcl $build_dir/spare_plan.tcl --report $build_dir/spare_plan.txt >@ stdout 2>@ stderr

  puts "spares: $macro_access_blocked_layer kept off [eco_keep_off_macro_pins] macro pins"
  global_route -start_incremental
  source $build_dir/spare_plan.tcl
  spare_legalize $keepouts
  global_route -end_incremental
  puts "spares: [llength $spare_cells] cells, [spare_unroute] nets to route"
  eco_route
  eco_extract spares_0
  set ::spare_spef [dict create]
  foreach corner $repair_corners {
    dict set ::spare_spef $corner $build_dir/spares_0.spef
  }
  spare_report_clocks $build_dir/spare_clocks_after.tsv $repair_corners $::spare_clock_nets
  spare_report_gated $build_dir/spare_gated_after.tsv $repair_corners $::spare_tap_nets
  report_corner_slacks "spares round 0"
  for {set round 1} {$round <= 2 && [spare_misses]} {incr round} {
    spare_repair
    eco_extract spares_$round
    report_corner_slacks "spares round $round"
  }
}
