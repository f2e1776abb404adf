source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]

# rounds: the first starts from the routed database, each later one from the last round's result
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db [expr {$round > 1 || $::env(ECO_MODE) eq "shift" ? "$build/eco.odb" : "$build/route.odb"}]
# the guides of the global route, written by flow/guides.tcl from its database: the detailed router's updated
# guides leave pins uncovered (GRT-0304), and on them the setup repair stopped (RSZ-0074, see below)
read_guides $build/global_route.guide
# func repairs setup, hold and the electrical limits; shift, in a session of its own, repairs hold only
set mode $::env(ECO_MODE)
read_timing_with_tree [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
set block [ord::get_db_block]

# parasitics of the routed wires
# each corner's parasitics scaled as sign-off scales them (flow/extract.tcl): R11's ECO timed the slow corner at the
# nominal values and repaired to +0.057 ns, which sign-off read as -0.404 ns
read_spef -corner slow $build/route_slow.spef
read_spef -corner fast $build/route_fast.spef

proc report_slack {title} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  set text [sta::redirect_string_end]
  puts "$title\n$text"
  return "$title\n$text"
}

set summary [report_slack "$mode, routed, extracted"]

# every net with its pins and their cells' masters and places, to find the nets that the repair touches
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# signal nets with two pins or more and no wire, which the router left open; any stops the stage (R12's third round,
# whose only change was a buffer resized in place, left the buffer's input net15623 without a wire, and taking one
# of its pins off and putting it back did not get it routed)
proc check_wires {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    fail "[llength $open] nets have no wire after the ECO's route: [lrange $open 0 9]"
  }
}

# nets that break an antenna rule, by check_antennas; a count that cannot be read stops the stage
proc antenna_net_count {} {
  sta::redirect_string_begin
  check_antennas
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp {Found (\d+) net violations} $text -> count] || [regexp {Net violations:\s*(\d+)} $text -> count]} {
    return $count
  }
  fail "check_antennas: no count of net violations in its output"
}

# slew and capacitance misses on the extracted wires, from report_check_types: {slew|cap pin-name} for each pin
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max slew} $line]} {
      set kind slew
    } elseif {[regexp {^max capacitance} $line]} {
      set kind cap
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      if {$kind eq ""} {
        fail "report_check_types: a violation before any section: $line"
      }
      lappend misses [list $kind $name]
    }
  }
  return $misses
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# buffers placed from the extracted wires' geometry, ahead of repair_design, which here has no estimate for the
# nets it changes (EST-0027) and left R12's worst misses as they were after two rounds: bank 1's address pins at
# 0.733 ns against the SRAM's 0.595 (each driven by a nor2_1 whose input came 590 um from a nand2_1, at 1.6 ns,
# within the cell's own 2.5 ns limit), and flop outputs at 359 fF on 850 um wires to one far load.
# An SRAM input over its slew limit gets a buffer of its own beside the pin, toward its driver; any other net with a
# miss gets a buffer halfway to the centroid of its loads farther than half its reach, which then drives those
proc buffer_electrical {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {($::env(MACRO_HALO) + 5) * $dbu}]
  set done {}
  set count 0
  foreach miss [electrical_misses] {
    lassign $miss kind name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "eco: electrical miss at $name, a pin that cannot be found, left to the repair"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]]} {
      continue
    }
    set driver NULL
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    lassign [iterm_point $driver] dx dy
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lassign [iterm_point $iterm] px py
      set reach [expr {abs($dx - $px) + abs($dy - $py)}]
      set step [expr {$reach > 0 ? min(1.0, double($halo) / $reach) : 0.0}]
      set x [expr {$px + ($dx - $px) * $step}]
      set y [expr {$py + ($dy - $py) * $step}]
      set far [list $iterm]
      set cell sg13g2_buf_2
    } else {
      dict set done [$net getName] 1
      set reach 0
      foreach load $loads {
        lassign [iterm_point $load] lx ly
        set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
      }
      set far {}
      set sx 0.0
      set sy 0.0
      foreach load $loads {
        lassign [iterm_point $load] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > $reach / 2.0} {
          lappend far $load
          set sx [expr {$sx + $lx}]
          set sy [expr {$sy + $ly}]
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set x [expr {($dx + $sx / [llength $far]) / 2.0}]
      set y [expr {($dy + $sy / [llength $far]) / 2.0}]
      set cell sg13g2_buf_4
    }
    set pins [lmap load $far {iterm_pin $load}]
    incr count
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pins -buffer_cell $cell \
      -buffer_name eco_electrical_$::round\_$count -net_name eco_electrical_net_$::round\_$count \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "eco: %s miss at %s, %s on %d of %d loads at (%.1f, %.1f) um" $kind $name $cell [llength $far] \
      [llength $loads] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $count
}

# the worst slack of any slew and capacitance limit, as a share of the limit; the round repairs until every one is
# MARGIN inside, so the SRAM inputs end at 0.536 ns or less and every other slew at 0.9 ns (the SDC's 1.0 ns less
# the margin)
set slew_share [sta::max_slew_check_slack_limit]
set cap_share [sta::max_capacitance_check_slack_limit]
append summary [format "\nlimit shares left: slew %.3f, capacitance %.3f" $slew_share $cap_share]
if {$mode eq "func"} {
  set electrical_miss [llength [electrical_misses]]
  set margin_miss [expr {$slew_share < $::env(ECO_ELECTRICAL_MARGIN) || $cap_share < $::env(ECO_ELECTRICAL_MARGIN)}]
  set setup_miss [expr {[sta::worst_slack_cmd max] < 0.0}]
} else {
  set electrical_miss 0
  set margin_miss 0
  set setup_miss 0
}
set hold_miss [expr {[sta::worst_slack_cmd min] * 1e9 < $::env(HOLD_SLACK_MARGIN)}]

set repair [expr {$::env(ECO_REPAIR) && ($setup_miss || $hold_miss || $electrical_miss || $margin_miss)}]
append summary "\nelectrical misses on the extracted wires: $electrical_miss pins"
if {$repair} {
  remove_fillers
  set before [net_signatures]
  set names [inst_names]
  # slew, capacitance and setup against the extracted wires, then hold with the smallest delay cell, cs_ready
  # included. With the detailed router's guides loaded, the setup repair stopped on a net whose guides reach one
  # of its pins (RSZ-0074 on u_coef_store/_2860_ in R8, also after a fresh global route of the whole design), and
  # with no global route in the session in the router's callback (signal 11 in GRouteDbCbk::instItermsDirty);
  # with the global route's own guides read from a file the router gives no parasitics (GRT-0008), so the nets
  # that the repair changes are estimated without wires (EST-0027) and every other net keeps its extracted ones
  # (trial E2 on R8's routed database: setup from -1.462 to +0.054 ns in the repair's own reckoning)
  # the incremental route takes global route's capacities; without them trial R32's first round put the ECO's
  # nets over the banks at full Metal5 capacity and had 241 Metal5 shorts after six passes
  set_route_adjustments
  global_route -start_incremental
  if {$mode eq "func"} {
    append summary "\nbuffers placed for electrical misses: [buffer_electrical]"
    repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
    repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {$mode eq "func"} {
    set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    unset_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  } else {
    repair_shift_hold shift_hold_eco$round {}
    check_scan_branch $names
  }
  append summary "\n[report_slack {after the repair, changed nets without wires}]"
  join_regions $names
  legalize
  check_placement

  # wires of the changed nets are taken out and routed again
  set after [net_signatures]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      # each touched net is handed to the incremental global route (this alone did not get net15623 routed in
      # trial R13, see the guides written below)
      grt::add_net_to_route $net
      incr touched
    }
  }
  puts "eco: [expr {[dict size [inst_names]] - [dict size $names]}] cells added, $touched nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  # the next round reads this round's guides: the file from the global route stage has no guide for the nets that an
  # earlier round made, and the incremental route gives none to such a net when a cell on it is only resized in
  # place (it keeps a net's route while its guides cover the pins), so R12's third round and trial R13 left the
  # input net15623 of a buffer made in R12's first round without a wire
  write_guides $build/global_route.guide
  set_detailed_route_layers
  set end_iteration {}
  if {$::env(DETAIL_ROUTE_END_ITER) > 0} {
    set end_iteration [list -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)]
  }
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/eco_maze.log \
    -save_guide_updates -verbose 1 {*}$end_iteration
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # antennas: the ECO's reroute and the single repair round after detailed route leave nets over the rule (R8: 15
  # after the repair round, 24 at sign-off after the ECO's reroute of 777 nets), so diodes go in and their nets are
  # routed again until check_antennas finds none, for at most ANTENNA_ROUNDS rounds
  for {set antenna_round 1} {$antenna_round <= $::env(ANTENNA_ROUNDS)} {incr antenna_round} {
    set count [antenna_net_count]
    puts "eco: antenna round $antenna_round, $count nets over the rule"
    append summary "\nantenna round $antenna_round: $count nets over the rule"
    if {$count == 0} {
      break
    }
    remove_fillers
    # one iteration, since the routing source is the detailed route (GRT-0121)
    without_regions {
      repair_antennas -iterations 1 -ratio_margin 30
    }
    legalize
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/eco_maze.log \
      -save_guide_updates -verbose 1 {*}$end_iteration
  }
  append summary "\nafter the ECO: [antenna_net_count] antenna nets"
  check_wires
  append summary "\n[dict size [inst_names]] cells after the eco; its nets are timed again by sign-off"
} else {
  append summary "\nno repair: setup miss $setup_miss, hold miss $hold_miss, electrical misses $electrical_miss, margin miss $margin_miss, ECO_REPAIR $::env(ECO_REPAIR)"
}

write_db $build/eco.odb
set marker [open $reports/eco_round_$mode.txt w]
puts $marker "repaired $repair"
close $marker

set report [open $reports/eco.txt a]
puts $report "round $round, $mode\n$summary"
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {fanout}
report_checks -path_delay min -group_path_count 1 -digits 3
puts $report [sta::redirect_string_end]
close $report
