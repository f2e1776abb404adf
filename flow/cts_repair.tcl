source [file join [file dirname [info script]] common.tcl]

read_db $build/cts_tree.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
time_scan_paths
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks {}
set file [open $build/cts_tree.macros]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name net
  lappend macro_clocks [list [$block findInst $name] $net]
}
close $file
set tree_cells {}
set file [open $build/cts_tree.cells]
foreach name [split [string trim [read $file]] "\n"] {
  lappend tree_cells [$block findInst $name]
}
close $file

# sram clock branches
# each SRAM's clock pin joins the tree buffer output within SRAM_CLOCK_REACH whose arrival is nearest to its
# capture registers' mean arrival less SRAM_CLOCK_LEAD, so the read path gains that lead from the write path,
# which has slack to spare; the reach keeps long wires off the tree's inner nets
set lead $::env(SRAM_CLOCK_LEAD)
set tree_names {}
foreach inst $tree_cells {
  dict set tree_names [$inst getName] 1
}

# the net above a tree buffer that no tree buffer drives
proc tree_root {inst} {
  upvar #0 tree_names tree_names
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![dict exists $tree_names [$driver getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
}
set report [open $reports/sram_clocks.txt w]
foreach entry $macro_clocks {
  lassign $entry macro net_name
  set macro_box [$macro getBBox]
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # capture registers: the flops whose D the read data reaches through at most two buffers
  set arrivals {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
          lappend arrivals [clock_arrival [$inst getName]/CLK]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $arrivals] == 0} {
    fail "no capture register found for [$macro getName]"
  }
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$capture - $lead}]

  # candidates: outputs of the new tree buffers below the SRAM's own clock net, with room for one more sink
  set best ""
  set best_cost 1e9
  foreach inst $tree_cells {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] > 8 || [tree_root $inst] ne $net_name} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($dbu)}]
    if {$distance > $::env(SRAM_CLOCK_REACH)} {
      continue
    }
    set arrival [clock_arrival [$inst getName]/X]
    # a millimetre of wire is taken as 0.5 ns
    set cost [expr {abs($arrival + $distance * 0.0005 - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $inst $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    fail "no tree buffer within $::env(SRAM_CLOCK_REACH) um of [plain_name $macro]"
  }
  lassign $best driver net arrival distance
  [$macro findITerm A_CLK] connect $net
  puts $report [format "%s: capture %.3f ns, target %.3f ns, joins %s (%.3f ns at its output, %.0f um away)" \
    [plain_name $macro] $capture $target [$net getName] $arrival $distance]
}
close $report
estimate_parasitics -placement
foreach entry $macro_clocks {
  set macro [lindex $entry 0]
  puts [format "%s/A_CLK arrival %.3f ns" [plain_name $macro] [clock_arrival [$macro getName]/A_CLK]]
}

# timing repair with the tree built
# hold is repaired at the fast corner and setup at the slow one, both in one session
set before [inst_names]
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin 0.05
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
global_connect
join_regions $before
detailed_placement -max_displacement {2000 1600}
estimate_parasitics -placement

sta::redirect_string_begin
set code [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$code} {
  fail "check_placement: $message"
}
write_db $build/cts.odb

# reports
check_unconstrained
sta::redirect_string_begin
report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {fanout}
report_checks -path_delay min -group_path_count 1 -digits 3
set text [sta::redirect_string_end]
set report [open $reports/cts.txt w]
puts $report $text
close $report
puts $text
