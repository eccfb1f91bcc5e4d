source [file join [pwd] flow common.tcl]
source $root/flow/backend.tcl
source $root/metal/metal.tcl

# The change list of the metal-only trial: a spare buffer or a pair of spare inverters
# put into three live nets, each near a cluster of its own. One of them lies on a path
# with less than 150 ps of setup slack at SS. On the top, a spare flop also samples a net
# of the north band. Every predicted slack leaves 10 ps beyond the stage's margin.
read_corner_views $repair_corners
read_db $::env(START_DB)
read_routed_constraints
set start_dir [file dirname $::env(START_DB)]
foreach corner $repair_corners {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
set list_file $::env(METAL_LIST)
set block [ord::get_db_block]

set window_slack 150.0      ;# ps, setup at SS, for the insertion on a near-critical path
set delay_margin 10.0       ;# ps left beyond the stage's margin, at every predicted slack
set hold_floor 30.0         ;# ps, hold at FF, on every load of a chosen net
set reach 20.0              ;# um from the spare to the net's driver
set shortlist_size 12       ;# candidates of a kind to predict, at most three a cluster

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# SPARES
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_(\w+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
puts "trial list: [dict size $clusters] spare clusters"
if {[dict size $clusters] < 3} {
  error "trial list: the trial needs spares of three clusters"
}

# LIVE NETS
# One logic cell drives one to eight inputs of other logic cells. Clock nets, scan
# connections, ties, lockups, clock gates, macros, hardened blocks, ports and don't-touch
# cells are left out, and so is every net with a load under the hold floor at either
# corner or a load that no path times.
set excluded_masters {^(ICG|DLL|TIE|TAPCELL|FILLER|DECAP)}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set sinks {}
  set usable 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [metal_is_spare $inst] || [$inst isDoNotTouch] ||
        [regexp $excluded_masters [$master getName]] || [[$iterm getMTerm] getName] in {SI SE}} {
      set usable 0
      break
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$driver ne ""} {
        set usable 0
        break
      }
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {!$usable || $driver eq "" || [llength $sinks] < 1 || [llength $sinks] > 8 ||
      [get_property [sta::db_to_sta_pin $driver] is_clock]} {
    continue
  }
  set setups {}
  foreach iterm $sinks {
    set pin [sta::db_to_sta_pin $iterm]
    set setup [get_property $pin slack_max]
    if {[get_property $pin slack_min] < $hold_floor || $setup > 1e6} {
      set usable 0
      break
    }
    lappend setups $setup
  }
  if {$usable} {
    lappend nets [list [$net getName] $driver $sinks $setups]
  }
}
puts "trial list: [llength $nets] live nets can take a spare"

# SPARE FLOP
# The north band lies above the hardened blocks, and its nets are driven by cells placed
# there. A flop cluster holds a spare flop of clk whose tie net still holds its data input.
# Clusters in the band, and those whose flops a spare clock buffer drives, are passed
# over, because the later spare rules leave no flop in the port bands and such a clock
# arrives 30 to 49 ps late.
set flop_clock clk

proc band_bottom {} {
  global block hardened_blocks
  set bottom ""
  foreach inst [$block getInsts] {
    if {[info exists hardened_blocks] && [[$inst getMaster] getName] in $hardened_blocks} {
      set top [[$inst getBBox] yMax]
      set bottom [expr {$bottom eq "" ? $top : max($bottom, $top)}]
    }
  }
  return $bottom
}

proc free_flops {bottom} {
  global clusters flop_clock
  set flops {}
  dict for {cluster roles} $clusters {
    foreach role [lsort -dictionary [dict keys $roles]] {
      set inst [dict get $roles $role]
      if {![metal_is_flop $inst] || [lindex [center $inst] 1] >= $bottom} {
        continue
      }
      set clock_pin ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
          set clock_pin $iterm
        }
      }
      set data [$inst findITerm D]
      if {$clock_pin eq "" || $data eq "NULL" || [$data getNet] eq "NULL" ||
          ![metal_is_tie [$data getNet]] || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set clock_driver [metal_driver [$clock_pin getNet]]
      set clocks [lmap clock [get_property [sta::db_to_sta_pin $clock_pin] clocks] {
        get_property $clock name
      }]
      if {$flop_clock ni $clocks ||
          ($clock_driver ne "NULL" && [regexp {^spare_ckbuf_} [[$clock_driver getInst] getName]])} {
        continue
      }
      lappend flops [list $cluster $inst]
      break
    }
  }
  return $flops
}

# Nets of the band that one cell drives into one to eight loads, none a scan pin, every
# load timed for setup. Each goes with the nearest free flop, and the list is ordered by
# that hop.
proc flop_shortlist {} {
  global block excluded_masters shortlist_size
  set bottom [band_bottom]
  if {$bottom eq ""} {
    return {}
  }
  set flops [free_flops $bottom]
  puts "trial list: [llength $flops] flop clusters outside the north band"
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
        [llength [$net getBTerms]]} {
      continue
    }
    set driver [metal_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getITerms]] > 9} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [metal_is_spare $inst] || [$inst isDoNotTouch] ||
        [regexp $excluded_masters [[$inst getMaster] getName]] || [[$inst getBBox] yMin] < $bottom ||
        [get_property [sta::db_to_sta_pin $driver] is_clock]} {
      continue
    }
    set usable 1
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && ([[$iterm getMTerm] getName] in {SI SE} ||
          [get_property [sta::db_to_sta_pin $iterm] slack_max] > 1e6)} {
        set usable 0
      }
    }
    if {!$usable} {
      continue
    }
    set nearest ""
    foreach flop $flops {
      lassign $flop cluster spare
      set hop [metal_hop $net [[lindex $flop 1] findITerm D]]
      if {$nearest eq "" || $hop < [lindex $nearest 0]} {
        set nearest [list $hop $cluster [$spare getName] [$net getName]]
      }
    }
    if {$nearest ne ""} {
      lappend found $nearest
    }
  }
  puts "trial list: [llength $found] nets of the north band can take a spare flop"
  return [lrange [lsort -real -index 0 $found] 0 [expr {$shortlist_size - 1}]]
}

# CANDIDATES
# The sinks that stand nearer the spare than the driver move behind it. The detour is
# what the spare adds to the longest of their distances from the driver.
proc candidates {cluster spare kind} {
  global nets reach
  set here [center $spare]
  set found {}
  foreach entry $nets {
    lassign $entry name driver sinks setups
    set from [center [$driver getInst]]
    set hop [distance $from $here]
    if {$hop > $reach} {
      continue
    }
    set moved {}
    set slacks {}
    set old_reach 0
    set new_reach 0
    foreach iterm $sinks setup $setups {
      set at [center [$iterm getInst]]
      if {[distance $at $here] < [distance $at $from]} {
        lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        lappend slacks $setup
        set old_reach [expr {max($old_reach, [distance $at $from])}]
        set new_reach [expr {max($new_reach, [distance $at $here])}]
      }
    }
    if {[llength $moved]} {
      set detour [expr {max(0.0, $hop + $new_reach - $old_reach)}]
      lappend found [list $detour $hop $cluster $kind $name $moved [tcl::mathfunc::min {*}$slacks]]
    }
  }
  return $found
}

proc change_text {cluster kind live moved} {
  set lines {}
  if {$kind eq "buffer"} {
    set spare spare_c${cluster}_buf0
    set net metal_c${cluster}_buf0
    lappend lines [list metal_new_net $net] [list metal_connect $spare A $live] \
      [list metal_connect $spare Y $net]
  } else {
    set first metal_c${cluster}_inv0
    set net metal_c${cluster}_inv1
    lappend lines [list metal_new_net $first] [list metal_new_net $net] \
      [list metal_connect spare_c${cluster}_inv0 A $live] \
      [list metal_connect spare_c${cluster}_inv0 Y $first] \
      [list metal_connect spare_c${cluster}_inv1 A $first] \
      [list metal_connect spare_c${cluster}_inv1 Y $net]
  }
  foreach pair $moved {
    lappend lines [list metal_connect {*}$pair $net]
  }
  return [join $lines \n]
}

# Every candidate of a kind, nearest first, with the exact setup slack of its moved sinks
# at SS and the hold slack of all the net's loads at FF, from the extracted start.
proc shortlist {kind role low high} {
  global clusters shortlist_size hold_floor
  set found {}
  dict for {cluster roles} $clusters {
    if {[dict exists $roles $role]} {
      lappend found {*}[candidates $cluster [dict get $roles $role] $kind]
    }
  }
  set chosen {}
  set per_cluster [dict create]
  foreach candidate [lsort -real -index 0 [lsort -real -index 1 $found]] {
    lassign $candidate detour hop cluster kind name moved screen
    if {$screen <= $low || $screen >= $high ||
        ([dict exists $per_cluster $cluster] && [dict get $per_cluster $cluster] == 3)} {
      continue
    }
    set setup [metal_worst [lmap pair $moved {metal_slack $pair SS max}]]
    set loads [lmap iterm [[metal_net $name] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set hold [metal_worst [lmap pair $loads {metal_slack $pair FF min}]]
    if {$setup eq "" || $setup >= $high || $hold eq "" || $hold < $hold_floor} {
      continue
    }
    lappend chosen [list {*}$candidate $setup $hold]
    dict incr per_cluster $cluster
    if {[llength $chosen] == $shortlist_size} {
      break
    }
  }
  return $chosen
}

proc read_start {} {
  global repair_corners start_dir
  foreach corner $repair_corners {
    read_spef -corner $corner $start_dir/final_$corner.spef
  }
}

# A trial list's prediction, as the stage makes it: the rows of its pins, each predicted
# slack less the stage's margin, at worst, and the largest predicted delay. The list is
# tried on estimates, because the timer refuses to estimate a net that keeps an extracted
# network without the pins that a trial moved.
proc predict {text} {
  global build_dir start_dir
  set trial $build_dir/metal_candidate.tcl
  set file [open $trial w]
  puts $file $text
  close $file
  estimate_parasitics -placement
  lassign [metal_try $trial] insertions touched
  read_start
  set start [metal_timing $insertions]
  lassign [metal_predict $trial $insertions $touched $start_dir] without with
  set rows [metal_prediction_rows $insertions $start $without $with]
  set left {}
  foreach row $rows {
    lassign $row key group pair hop margin delay setup_start setup hold_start hold
    foreach slack [list $setup $hold] {
      if {$slack ne ""} {
        lappend left [expr {$slack - $margin}]
      }
    }
  }
  return [list $rows [metal_worst $left] [metal_most [lmap row $rows {lindex $row 5}]] $with]
}

# The first candidate of a shortlist whose every predicted slack leaves the margin beyond
# the stage's own, or none.
proc choose {candidates} {
  global delay_margin
  foreach candidate $candidates {
    lassign $candidate detour hop cluster kind name moved screen setup hold
    set text [change_text $cluster $kind $name $moved]
    lassign [predict $text] rows left added
    puts [format "trial list: c%s %s on %s, %.1f um from the driver, detour %.1f um, setup %.1f ps,\
      hold %.1f ps, predicted %.1f ps, %s ps beyond the stage's margin" $cluster $kind $name $hop \
      $detour $setup $hold $added [metal_format $left]]
    if {$left ne "" && $left > $delay_margin} {
      return [list $cluster $kind $name $moved $hop $detour $setup $hold $added $text]
    }
  }
  return {}
}

# The shortlists are timed on the extracted start, before the first trial.
set near [shortlist buffer buf0 0 $window_slack]
set pairs [shortlist pair inv0 $window_slack 1e6]
set buffers [shortlist buffer buf0 $window_slack 1e6]
set flops [flop_shortlist]

# CHOICE
set picks {}
set pick [choose $near]
if {$pick eq ""} {
  error "trial list: no spare buffer fits a path under $window_slack ps of setup slack"
}
lappend picks $pick
foreach kind {pair buffer} candidates [list $pairs $buffers] {
  set used [lmap pick $picks {lindex $pick 0}]
  set nets_used [lmap pick $picks {lindex $pick 2}]
  set pick [choose [lmap candidate $candidates {
    if {[lindex $candidate 2] in $used || [lindex $candidate 4] in $nets_used} continue
    set candidate
  }]]
  if {$pick eq ""} {
    error "trial list: no spare $kind fits in a cluster of its own"
  }
  lappend picks $pick
}

if {[llength $flops]} {
  set pick ""
  foreach candidate $flops {
    lassign $candidate hop cluster spare name
    set text [list metal_connect $spare D $name]
    lassign [predict $text] rows left added with
    puts [format "trial list: c%s %s on %s, %.1f um from the driver, %s ps beyond the stage's margin" \
      $cluster $spare $name $hop [metal_format $left]]
    if {$left ne "" && $left > $delay_margin} {
      set ends [lsearch -all -inline -exact -index 1 $rows ends]
      set pick [list $cluster flop $name $spare $hop [lindex $ends 0 7] [lindex $ends 0 9] \
        [lindex [dict get $with [list $spare D]] 3] $text]
      break
    }
  }
  if {$pick eq ""} {
    error "trial list: no spare flop can sample a net of the north band"
  }
  lappend picks $pick
}

# LIST
set out [open $list_file w]
puts $out "# Generated by flow/metal_trial_list.tcl (make metal-trial-lists) from the finished"
puts $out "# release 1.2 database of $level and its extracted parasitics. Regenerate, do not edit."
foreach pick $picks {
  if {[lindex $pick 1] eq "flop"} {
    lassign $pick cluster kind name spare hop setup hold clock text
    puts $out ""
    puts $out [format "# c%s: %s samples %s of the north band, %.1f um from its driver, output open." \
      $cluster $spare $name $hop]
    puts $out [format "# Predicted at D: setup slack %.1f ps at SS, hold slack %.1f ps at FF, clock at %.1f ps." \
      $setup $hold $clock]
    puts $out $text
    continue
  }
  lassign $pick cluster kind name moved hop detour setup hold added text
  set what [expr {$kind eq "buffer" ? "spare buffer" : "spare inverter pair"}]
  puts $out ""
  puts $out [format "# c%s: %s ahead of %d of the loads of %s, %.1f um from its driver (detour %.1f um)." \
    $cluster $what [llength $moved] $name $hop $detour]
  puts $out [format "# Setup slack %.1f ps at SS, hold slack %.1f ps at FF, predicted delay %.1f ps." \
    $setup $hold $added]
  puts $out $text
}
close $out
puts "trial list: wrote $list_file"

# The run's closing checks judge the start as extracted, not the estimates of the trials.
foreach corner $repair_corners {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
