source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
source [file join [file dirname [info script]] electrical.tcl]

read_db $build/cts_tree.odb
read_timing_with_tree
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
# the SRAM inputs hold for about a nanosecond after the clock at the slow corner (0.4 ns at the fast one) and set
# up as late as 0.9 ns after it, and the read takes 6.4 ns, so the SRAMs are clocked well ahead of their
# registers (run R3 clocked them level with the registers and hold repair put 1,589 delay cells on their inputs,
# which overfilled channels 0 and 3); no tree net near a bank arrives that early, so each SRAM clock pin gets a
# buffer of its own, set beside the tree buffer whose output it takes and driving the long wire to the pin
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

# tree buffer outputs below a root net with room for one more sink; {inst net arrival um}
proc branch_candidates {root x y} {
  upvar #0 tree_cells tree_cells dbu dbu
  set found {}
  foreach inst $tree_cells {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] > 8 || [tree_root $inst] ne $root} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    lappend found [list $inst $net [clock_arrival [$inst getName]/X] $distance]
  }
  # a branch from far away brings a slow edge to the clock pin, and the SRAM's setup and hold times grow with it
  # (R8's first run: bank 7 took a net 3,061 um away, with 3.5 ns of setup and 2.8 ns of hold at its inputs);
  # R7 and T12 took their branches from 506 to 1,568 um away
  set near {}
  foreach candidate $found {
    if {[lindex $candidate 3] <= 1600} {
      lappend near $candidate
    }
  }
  if {[llength $near]} {
    return $near
  }
  return [lrange [lsort -real -index 3 $found] 0 0]
}

# loads of a net other than a given buffer's input, counted when asked: the candidates are listed once for each
# macro before any branch joins, and R11 let five branches join the register tree's net clk_regs from one such
# list, which then drove 9 loads against Liberty's fanout limit of 8
proc other_loads {net buffer} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      incr count
    }
  }
  return $count
}

# candidate whose arrival at the pin, through the branch buffer and its wire, is nearest a target, among those
# whose net can take the buffer within the fanout limit of 8
proc nearest_branch {candidates target buffer} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate inst net arrival distance
    if {[other_loads $net $buffer] >= 8} {
      continue
    }
    # two buffer stages, the branch buffer and the repeater at the pin
    set cost [expr {abs($arrival + 2 * $::env(SRAM_BRANCH_DELAY) + $distance * 0.0002 - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# the branch buffer takes its input from a candidate's net and stands beside its driver
proc join_branch {buffer candidate} {
  lassign $candidate inst net
  [$buffer findITerm A] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$buffer getGroup] ne "NULL"} {
    [$buffer getGroup] removeInst $buffer
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $buffer
  }
}

proc worst_slack_at {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# a cell just outside the macro's halo, on the side nearest the pin and level with it, in the region that holds
# that place if any; the legalization after the repair sets it on a row
proc place_beside_pin {inst macro pin_x pin_y} {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set sides [list \
    [list [expr {$pin_y - $y0}] $pin_x [expr {$y0 - $height}]] \
    [list [expr {$y1 - $pin_y}] $pin_x $y1] \
    [list [expr {$pin_x - $x0}] [expr {$x0 - $width}] $pin_y] \
    [list [expr {$x1 - $pin_x}] $x1 $pin_y]]
  set core [[ord::get_db_block] getCoreArea]
  foreach side [lsort -integer -index 0 $sides] {
    lassign $side distance x y
    if {$x >= [$core xMin] && $x + $width <= [$core xMax] && $y >= [$core yMin] && $y + $height <= [$core yMax]} {
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  find_macro_boxes
  set group [region_group $x $y]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

set report [open $reports/sram_clocks.txt w]
set branch_master [[ord::get_db] findMaster $::env(SRAM_BRANCH_BUFFER)]
set index 0
foreach entry $macro_clocks {
  lassign $entry macro net_name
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
    fail "no capture register found for [plain_name $macro]"
  }
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set candidates($macro) [branch_candidates $net_name $pin_x $pin_y]
  if {[llength $candidates($macro)] == 0} {
    fail "no tree net with room for the branch of [plain_name $macro]"
  }
  set capture_at($macro) $capture

  set buffer [odb::dbInst_create $block $branch_master sram_clock_buffer_$index]
  set branch_net [odb::dbNet_create $block sram_clock_$index]
  $branch_net setSigType CLOCK
  [$buffer findITerm X] connect $branch_net
  # a repeater beside the clock pin drives it through a short wire: R8's branches of 1,038 and 1,190 um, driven
  # from beside the tree, brought 445 and 395 ps slews to the clock pins of banks 5 and 4 at the fast corner, over
  # the SRAM's limit of 380 ps
  set repeater [odb::dbInst_create $block $branch_master sram_clock_repeater_$index]
  set pin_net [odb::dbNet_create $block sram_clock_pin_$index]
  $pin_net setSigType CLOCK
  [$repeater findITerm A] connect $branch_net
  [$repeater findITerm X] connect $pin_net
  [$macro findITerm A_CLK] connect $pin_net
  place_beside_pin $repeater $macro $pin_x $pin_y
  set branch($macro) $buffer
  incr index

  set best [nearest_branch $candidates($macro) [expr {$capture - $::env(SRAM_CLOCK_LEAD)}] $buffer]
  if {$best eq ""} {
    fail "no tree net with room left for the branch of [plain_name $macro]"
  }
  join_branch $buffer $best
  puts $report [format "%s: capture registers at %.3f ns, branch from %s" [plain_name $macro] $capture [[lindex $best 1] getName]]
}
global_connect

# the branch moves earlier until the inputs hold at both corners with a margin, or to balance the read path's
# setup slack against the inputs', whichever is earlier; the input setup paths are repaired afterwards
proc sram_slacks {name} {
  set read [worst_slack_at [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max]]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set write [worst_slack_at [find_timing_paths -to $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
  set hold [worst_slack_at [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
  return [list $read $write $hold]
}

foreach entry $macro_clocks {
  set macro [lindex $entry 0]
  set name [$macro getName]
  set buffer $branch($macro)
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [sram_slacks $name] read write hold
    set arrival [clock_arrival $name/A_CLK]
    set early [expr {max(($write - $read) / 2, $::env(SRAM_HOLD_MARGIN) - $hold)}]
    set target [expr {max($arrival - $early, $capture_at($macro) - $::env(SRAM_CLOCK_LEAD_MAX))}]
    set best [nearest_branch $candidates($macro) $target $buffer]
    if {$best eq ""} {
      fail "no tree net with room left for the branch of [plain_name $macro]"
    }
    puts $report [format "%s: read slack %.3f ns, input setup %.3f ns, input hold %.3f ns at %.3f ns; target %.3f ns, branch from %s (%.3f ns, %.0f um away)" \
      [plain_name $macro] $read $write $hold $arrival $target [[lindex $best 1] getName] [lindex $best 2] [lindex $best 3]]
    if {[lindex $best 1] eq [[$buffer findITerm A] getNet]} {
      break
    }
    join_branch $buffer $best
  }
}
close $report
estimate_parasitics -placement

# drivers beside the SRAM inputs
# an SRAM input at the end of a long wire gets a buffer of its own beside the pin, so that the macro's 0.595 ns
# limit is met on a short wire and the long one is left to repair against the design's 1.0 ns (R29's sign-off read
# bank 6's A_ADDR[6] at 0.5815 ns)
set sram_drivers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) < $::env(SRAM_DRIVER_DISTANCE) * $dbu} {
      continue
    }
    set pin [sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(SRAM_DRIVER_CELL) \
      -buffer_name sram_driver_$sram_drivers -net_name sram_driver_net_$sram_drivers \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
    place_beside_pin [sta::sta_to_db_inst $buffer] $macro $pin_x $pin_y
    incr sram_drivers
  }
}
puts "sram input drivers: $sram_drivers"
estimate_parasitics -placement

# timing repair with the tree built
# hold is repaired at the fast corner and setup at the slow one, both in one session
set before [inst_names]
repair_electrical
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin 0.05
repair_hold
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin 0.05
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin 0.05

# timing repair can take buffers out, so the fanout and slew limits are repaired once more
repair_electrical
global_connect
join_regions $before
legalize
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
