set root [pwd]
set level $::env(LEVEL)
source $root/flow/platform.tcl
source $root/flow/$level/design.tcl

proc read_layout {def} {
  global tech_lef cell_lefs macro_lefs block_lefs
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  read_def $def
}

# The scan sinks of a net: SI pins, lockup latches, scan inputs of hardened blocks and
# scan output ports, looked for through the buffers and inverters that repair added.
proc scan_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inversion
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst $inversion]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list lockup $inst $inversion]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list block $iterm $inversion]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversion]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inversion}]]
      }
    }
  }
  return $sinks
}

# A chain as a list of elements {kind name inversion master}, from its scan_in port to
# its scan_out port. The inversion is that of the data at the element's scan input. A
# hardened block is one element, named by instance and pin.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set elements {}
  set parity 0
  for {set step 0} {$step < 1000000} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chain $chain: [llength $sinks] scan sinks after [llength $elements] elements"
    }
    lassign [lindex $sinks 0] kind object inversion
    set parity [expr {$parity ^ $inversion}]
    switch $kind {
      port {
        lappend elements [list port $object $parity ""]
        return $elements
      }
      flop {
        lappend elements [list flop [$object getName] $parity [[$object getMaster] getName]]
        set parity [expr {!$parity}]
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        lappend elements [list lockup [$object getName] $parity [[$object getMaster] getName]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        lappend elements [list block "[$inst getName]/$pin" $parity [[$inst getMaster] getName]]
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "chain $chain: open after [llength $elements] elements"
    }
  }
}

# Flops, lockup latches and hardened blocks of a chain, and the inversion at its end.
# Flops inside a block, and the inversion they add, come from the report that the
# block's own level wrote.
proc chain_counts {chain elements} {
  set flops 0
  set lockups 0
  set blocks 0
  set parity [lindex $elements end 2]
  foreach element $elements {
    switch [lindex $element 0] {
      flop {incr flops}
      lockup {incr lockups}
      block {
        incr blocks
        set report [file join [file dirname $::env(DEF)] .. [lindex $element 3] scan_report.txt]
        set file [open $report]
        foreach line [lrange [split [read $file] "\n"] 1 end] {
          if {[lindex $line 0] eq $chain} {
            incr flops [lindex $line 1]
            set parity [expr {$parity ^ [lindex $line 4]}]
          }
        }
        close $file
      }
    }
  }
  return [list $flops $lockups $blocks $parity]
}

if {![info exists scan_report_as_library]} {
  read_layout $::env(DEF)
  set report [open $::env(REPORT) w]
  set head [format "%-6s %8s %8s %8s %8s  %s" chain flops lockups blocks inverted last]
  puts $head
  puts $report $head
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [trace_chain $chain]
    lassign [chain_counts $chain $elements] flops lockups blocks parity
    set line [format "%-6d %8d %8d %8d %8d  %s" $chain $flops $lockups $blocks $parity \
      [lindex $elements end-1 1]]
    puts $line
    puts $report $line
  }
  close $report
}
