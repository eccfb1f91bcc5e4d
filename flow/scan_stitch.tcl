source [file join [pwd] flow common.tcl]
open_stage 7_global_place

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_x {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net that the RTL tied off loses its tie cell.
proc untie {net} {
  set driver [driver_of $net]
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
}

proc connect_output {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The clock domain of a flop is the port or cell that its clock starts from, traced back
# through clock gates, buffers and inverters.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# The lockup latch is open while the clock of the flop before it is low, so the next
# stage takes the value half a cycle later: hold margin where the chain changes clock or
# leaves the block.
proc add_lockup {name from_flop data_net out_net} {
  global block db lockup_cell
  set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
  [$latch findITerm CLK] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  if {$out_net eq ""} {
    set out_net [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm Q] connect $out_net
  lassign [center $from_flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out_net
}

proc no_end {flop} {
  global scan_no_end_patterns
  foreach pattern $scan_no_end_patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]

# SEGMENTS
# The flops are cut into scan_chains vertical strips of equal count, west to east. In a
# strip the chain climbs the western half and comes down the eastern half, so it starts
# and ends at the south edge, where the scan ports are. Strips go to the chains in the
# order of their ports along that edge. Inside a strip the flops of each clock domain stay
# together (lsort is stable), so that the chain changes clock as seldom as it can.
set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [center $flop] 0]}]]
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set start 0
set segments {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set size [expr {$base + ($strip < $extra ? 1 : 0)}]
  set members [lmap item [lrange $by_x $start [expr {$start + $size - 1}]] {lindex $item 0}]
  incr start $size
  set middle [lindex [center [lindex $members [expr {$size / 2}]]] 0]
  set up {}
  set down {}
  foreach flop $members {
    lassign [center $flop] x y
    if {$x < $middle} {
      lappend up [list $flop $y]
    } else {
      lappend down [list $flop $y]
    }
  }
  set order [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]
  set tagged [lmap item $order {list [lindex $item 0] [clock_domain [lindex $item 0]]}]
  set order [lmap item [lsort -index 1 $tagged] {lindex $item 0}]

  # A lockup latch never takes its data from the first stage of a synchronizer, at the end
  # of the segment or at a change of clock domain. A flop of the same domain takes that place.
  set domains [lmap flop $order {clock_domain $flop}]
  set count [llength $order]
  for {set last 0} {$last < $count} {incr last} {
    set domain [lindex $domains $last]
    if {($last < $count - 1 && [lindex $domains $last+1] eq $domain) || ![no_end [lindex $order $last]]} {
      continue
    }
    set other $last
    while {$other > 0 && [lindex $domains $other-1] eq $domain && [no_end [lindex $order $other]]} {
      incr other -1
    }
    if {![no_end [lindex $order $other]]} {
      set order [linsert [lreplace $order $other $other] $last [lindex $order $other]]
    }
  }
  lappend segments $order
}

# Where a run of one domain holds nothing but first stages of synchronizers, such a stage
# trades places with a flop of its domain from another segment that is followed by a flop
# of the same domain, so that no lockup latch follows it.
for {set segment 0} {$segment < [llength $segments]} {incr segment} {
  set order [lindex $segments $segment]
  set count [llength $order]
  for {set last 0} {$last < $count} {incr last} {
    set flop [lindex $order $last]
    set domain [clock_domain $flop]
    if {($last < $count - 1 && [clock_domain [lindex $order $last+1]] eq $domain) || ![no_end $flop]} {
      continue
    }
    set traded 0
    for {set other 0} {$other < [llength $segments] && !$traded} {incr other} {
      set partners [lindex $segments $other]
      for {set place 0} {$place < [llength $partners] - 1} {incr place} {
        set partner [lindex $partners $place]
        if {$other != $segment && ![no_end $partner] && [clock_domain $partner] eq $domain &&
            [clock_domain [lindex $partners $place+1]] eq $domain} {
          set order [lreplace $order $last $last $partner]
          lset segments $segment $order
          lset segments $other [lreplace $partners $place $place $flop]
          set traded 1
          break
        }
      }
    }
  }
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [list $chain [expr {[port_x scan_in\[$chain\]] + [port_x scan_out\[$chain\]]}]]
}
set chains [lmap item [lsort -integer -index 1 $chains] {lindex $item 0}]

# HARDENED BLOCKS
# Where the level holds hardened blocks, each chain goes on from its own segment through
# the blocks, west to east. Every block ends its segments in lockup latches of its own.
set blocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $hardened_blocks [[$inst getMaster] getName]] >= 0} {
    lappend blocks [list $inst [lindex [center $inst] 0]]
  }
}
set blocks [lmap item [lsort -integer -index 1 $blocks] {lindex $item 0}]

# The timing-driven global placement may have buffered the long scan nets between the
# blocks and the ports. Rewired as they stand, such a buffer would keep driving the next
# net with no driver of its own, so each net from a block's scan output or a scan input
# port is first joined again across the buffers that follow it.
proc unbuffer {net} {
  while {1} {
    if {[llength [lsearch -all -inline [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]} {
      return
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return
    }
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      return
    }
    set next [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$next getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    foreach bterm [$next getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbNet_destroy $next
  }
}

if {[llength $blocks]} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    unbuffer [port_net scan_in\[$chain\]]
    foreach hard $blocks {
      unbuffer [[$hard findITerm scan_out\[$chain\]] getNet]
    }
  }
}

# STITCHING
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tcell\tclock"
foreach chain $chains segment $segments {
  set data [port_net scan_in\[$chain\]]
  set out_net [port_net scan_out\[$chain\]]
  untie $out_net
  set position 0
  set changes 0
  set previous ""
  foreach flop $segment {
    set domain [clock_domain $flop]
    if {$previous ne "" && $domain ne [clock_domain $previous]} {
      set name u_lockup_${chain}_[incr changes]
      set data [add_lockup $name $previous $data ""]
      puts $record "$chain\t[incr position]\t$name\t$lockup_cell\t[clock_domain $previous]"
    }
    [$flop findITerm SI] connect $data
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block [$flop getName]_qn]
    }
    set data [$qn getNet]
    puts $record "$chain\t[incr position]\t[$flop getName]\t[[$flop getMaster] getName]\t$domain"
    set previous $flop
  }

  set name u_lockup_$chain
  set data [add_lockup $name $previous $data [expr {[llength $blocks] ? "" : $out_net}]]
  puts $record "$chain\t[incr position]\t$name\t$lockup_cell\t[clock_domain $previous]"

  foreach hard $blocks {
    set in_pin [$hard findITerm scan_in\[$chain\]]
    set old [$in_pin getNet]
    if {$old ne "NULL"} {
      $in_pin disconnect
      untie $old
    }
    $in_pin connect $data
    if {$hard eq [lindex $blocks end]} {
      set data $out_net
    } else {
      set data [odb::dbNet_create $block [$hard getName]_scan_out_$chain]
    }
    connect_output [$hard findITerm scan_out\[$chain\]] $data
    puts $record "$chain\t[incr position]\t[$hard getName]\t[[$hard getMaster] getName]\t-"
  }
}
close $record
puts "scan stitch: $flop_count flops in $scan_chains chains through [llength $blocks] hardened blocks"

close_stage 8_scan_stitch
