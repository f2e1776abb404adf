# B0's antenna repair without diodes, for a metal-only respin: each net that check_antennas
# finds over the ratio on Metal2 or Metal3 has its long guides on that layer lifted
# two layers (same preferred direction), with short guides left on the layer and the
# one above at both ends, and is routed again. The gate then meets only short stubs on
# the lower layers, and the long run lies on a layer that also joins the driver.

# nets over the ratio and the layers they fail on, read from check_antennas' report
proc antenna_violations {file} {
  set found {}
  set in [open $file]
  set net ""
  set layer ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      # the report writes the name as the database holds it, brackets escaped
      set net $name
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $layer eq ""} {
        close $in
        fail "antenna report $file: a violation outside any net or layer"
      }
      dict lappend found $net $layer
    }
  }
  close $in
  dict for {net layers} $found {
    dict set found $net [lsort -unique $layers]
  }
  return $found
}

# check_antennas with its report; the nets read from the report must match the count it prints
proc antenna_check {file} {
  sta::redirect_string_begin
  check_antennas -report_file $file
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Found (\d+) net violations} $text -> count]} {
    fail "check_antennas: no count of net violations in its output"
  }
  set found [antenna_violations $file]
  if {[dict size $found] != $count} {
    fail "check_antennas counts $count nets over the ratio, and its report $file names [dict size $found]"
  }
  return $found
}

proc lift_guides {net layer} {
  set tech [ord::get_db_tech]
  set low [$tech findLayer $layer]
  if {$low eq "NULL" || [$low getType] ne "ROUTING"} {
    fail "antenna on $layer of [$net getName]: only routing layers are lifted"
  }
  set number [$low getRoutingLevel]
  set mid ""
  set high ""
  foreach candidate [$tech getLayers] {
    if {[$candidate getType] eq "ROUTING"} {
      if {[$candidate getRoutingLevel] == $number + 1} { set mid $candidate }
      if {[$candidate getRoutingLevel] == $number + 2} { set high $candidate }
    }
  }
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if {$high eq "" || [$high getRoutingLevel] > [$top getRoutingLevel]} {
    return [lower_guides $net $number]
  }
  set lifted 0
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $low} {
      continue
    }
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set horizontal [expr {[$low getDirection] eq "HORIZONTAL"}]
    set span [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    # one gcell is as wide as the guide is across
    if {$span < 3 * $across} {
      continue
    }
    if {$horizontal} {
      set ends [list [list $x0 $y0 [expr {$x0 + $across}] $y1] [list [expr {$x1 - $across}] $y0 $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $across}]] [list $x0 [expr {$y1 - $across}] $x1 $y1]]
    }
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $high $mid [odb::new_Rect $x0 $y0 $x1 $y1] 0
    foreach end $ends {
      odb::dbGuide_create $net $mid $high [odb::new_Rect {*}$end] 0
      odb::dbGuide_create $net $low $mid [odb::new_Rect {*}$end] 0
    }
    incr lifted
  }
  return $lifted
}

# with no layer two above the failing one, the driver reaches the gate over the layer above it (R27's B0:
# cfg_data[45] on Metal4 at a ratio of 205.7, joined over Metal5), so the net's guides from the failing layer up
# go two layers down, same direction, for the whole net to join its driver below that layer
proc lower_guides {net number} {
  set tech [ord::get_db_tech]
  set by_level {}
  foreach candidate [$tech getLayers] {
    if {[$candidate getType] eq "ROUTING"} {
      dict set by_level [$candidate getRoutingLevel] $candidate
    }
  }
  set lowered 0
  set top_level 0
  foreach guide [$net getGuides] {
    set top_level [expr {max($top_level, [[$guide getLayer] getRoutingLevel])}]
  }
  # guides that end on the failing layer while the router reached the layer above it anyway (R27: cfg_data[45],
  # guides on Metal1 to Metal4, ripped up and routed again beside B0's nets) come down themselves
  set from [expr {$top_level > $number ? $number + 1 : $number}]
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level < $from || ![dict exists $by_level [expr {$level - 2}]]} {
      continue
    }
    set box [$guide getBox]
    set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set below [dict get $by_level [expr {$level - 2}]]
    set via [dict get $by_level [expr {$level - 1}]]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $below $via $rect 0
    incr lowered
  }
  return $lowered
}

# rounds of check, lift and route; returns the nets still over the ratio, each with its layers;
# the names of the nets lifted are added to the list named by lifted_var
proc antenna_lift_rounds {rounds report_prefix route_args lifted_var} {
  upvar $lifted_var lifted_nets
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set file ${report_prefix}_$round.rpt
    set found [antenna_check $file]
    puts "antenna lift round $round: [dict size $found] nets over the ratio: $found"
    if {[dict size $found] == 0} {
      return {}
    }
    dict for {name layers} $found {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        fail "antenna report names net $name, which the block lacks"
      }
      set lifted 0
      foreach layer $layers {
        incr lifted [lift_guides $net $layer]
      }
      if {$lifted == 0} {
        fail "antenna on $layers of $name: no guide long enough to lift"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "  $name: $lifted guides moved off $layers"
      lappend lifted_nets [$net getName]
    }
    detailed_route {*}$route_args
  }
  return [antenna_check ${report_prefix}_final.rpt]
}
