set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/xs_coder/place.odb"}]
if {![file readable $database]} {
  puts "FAIL database $database cannot be read"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc failed {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc micron {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# number of entries of a sorted list that are at most value
proc count_to {values value} {
  return [expr {[lsearch -bisect -integer $values $value] + 1}]
}

proc bounds {insts} {
  set result {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$result eq {}} {
      set result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $result x0 y0 x1 y1
      set result [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return $result
}

# cluster cells
set roles {
  flop sg13g2_sdfrbpq_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  mux sg13g2_mux2_1
  tie sg13g2_tielo
}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(clk|pclk)_(\d+)_(\w+)$} $name -> domain index role]} {
    continue
  }
  if {![dict exists $roles $role]} {
    failed "spare cell $name has no known role"
    continue
  }
  dict set clusters spare_${domain}_$index $role $inst
}
if {[dict size $clusters] == 0} {
  failed "no spare clusters in $database"
}

set tie_nets {}
set spare_clock_nets {}
dict for {cluster cells} $clusters {
  dict for {role cell} $roles {
    if {![dict exists $cells $role]} {
      failed "cluster $cluster has no $role cell"
      continue
    }
    set inst [dict get $cells $role]
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $cell} {
      failed "$name is [[$inst getMaster] getName], not $cell"
    }
    if {![$inst isPlaced]} {
      failed "$name is not placed"
    }
    # the flow leaves the spare flops without dont_touch, because the clock tree builder stops on one
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      failed "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin $name/[$mterm getName]
      set net [$iterm getNet]
      if {$role eq "tie"} {
        if {$net eq "NULL"} {
          failed "$pin drives no net"
        } else {
          dict set tie_nets [$net getName] $net
        }
      } elseif {$role eq "flop" && [$mterm getName] eq "CLK"} {
        # tied low, or clocked from its domain where no logic stands (the leaf check below)
        if {$net eq "NULL"} {
          failed "$pin is open"
        } else {
          dict set spare_clock_nets $name [$net getName]
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        set tied 0
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $tie_masters} {
              set tied 1
              dict set tie_nets [$net getName] $net
            }
          }
        }
        if {!$tied} {
          failed "$pin is not tied to a tie cell"
        }
      } elseif {$net ne "NULL"} {
        failed "$pin drives [plain_name $net]"
      }
    }
  }
}
dict for {name net} $tie_nets {
  if {![$net isDoNotTouch]} {
    failed "tie net $name is not dont_touch"
  }
}
puts "spare clusters: [llength [dict keys $clusters spare_clk_*]] clk, [llength [dict keys $clusters spare_pclk_*]] pclk,\
  [dict size $tie_nets] tie nets"

# keep-outs
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getTransformedHalo]
    if {$halo eq "NULL"} {
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
}

# spare pieces
# a square with its lower left corner at (x, y) holds a piece whole exactly when x lies in [x1 - side, x0]
# and y in [y1 - side, y0]
set side [expr {100 * $dbu}]
set pieces {flop nand nor inv mux cluster}
foreach piece $pieces {
  set spans($piece) {}
}
dict for {cluster cells} $clusters {
  set placed {}
  dict for {role inst} $cells {
    if {$role ne "tie" && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend spans($role) [list [expr {[$box xMax] - $side}] [$box xMin] [expr {[$box yMax] - $side}] [$box yMin]]
      lappend placed $inst
    }
  }
  if {[llength $placed] == [llength $pieces] - 1} {
    lassign [bounds $placed] x0 y0 x1 y1
    if {$x1 - $x0 <= $side && $y1 - $y0 <= $side} {
      lappend spans(cluster) [list [expr {$x1 - $side}] $x0 [expr {$y1 - $side}] $y0]
    }
  }
}

# placement blockages are no free core either: no cell, spare or other, can be set down in one
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# sliding squares
# squares lie on database units; what applies to a row of squares changes only at the heights collected here,
# and along a row the count of whole pieces drops only one unit right of a span's end, so testing those heights
# at the start of each free stretch and at those points misses no square
set low_y [$core yMin]
set high_y [expr {[$core yMax] - $side}]
set breaks [list $low_y $high_y]
foreach piece $pieces {
  foreach span $spans($piece) {
    lappend breaks [lindex $span 2] [expr {[lindex $span 3] + 1}]
  }
}
foreach keep_out $keep_outs {
  lassign $keep_out x0 y0 x1 y1
  lappend breaks [expr {$y0 - $side + 1}] $y1
}
set heights [lsort -integer -unique [lmap y $breaks {expr {$y >= $low_y && $y <= $high_y ? $y : [continue]}}]]

set tested 0
set missing {}
set worst {}
foreach piece $pieces {
  set least($piece) {}
}
foreach y $heights {
  set free [list [list [$core xMin] [expr {[$core xMax] - $side}]]]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$y <= $ky0 - $side || $y >= $ky1} {
      continue
    }
    set cut {}
    foreach stretch $free {
      lassign $stretch x0 x1
      if {$x0 <= $kx0 - $side} {
        lappend cut [list $x0 [expr {min($x1, $kx0 - $side)}]]
      }
      if {$x1 >= $kx1} {
        lappend cut [list [expr {max($x0, $kx1)}] $x1]
      }
    }
    set free $cut
  }
  if {[llength $free] == 0} {
    continue
  }

  set positions {}
  foreach piece $pieces {
    set starts {}
    set ends {}
    foreach span $spans($piece) {
      lassign $span sx0 sx1 sy0 sy1
      if {$y >= $sy0 && $y <= $sy1} {
        lappend starts $sx0
        lappend ends $sx1
      }
    }
    set starts [lsort -integer $starts]
    set ends [lsort -integer $ends]
    foreach stretch $free {
      lassign $stretch x0 x1
      set candidates [list [list $x0 [expr {[count_to $starts $x0] - [count_to $ends [expr {$x0 - 1}]]}]]]
      for {set i [count_to $ends [expr {$x0 - 1}]]} {$i < [llength $ends] && [lindex $ends $i] < $x1} {} {
        set x [expr {[lindex $ends $i] + 1}]
        set i [count_to $ends [expr {$x - 1}]]
        lappend candidates [list $x [expr {[count_to $starts $x] - $i}]]
      }
      foreach candidate $candidates {
        lassign $candidate x count
        lappend positions $x
        if {$least($piece) eq {} || $count < [lindex $least($piece) 0]} {
          set least($piece) [list $count $x $y]
        }
        if {$worst eq {} || $count < [lindex $worst 0]} {
          set worst [list $count $x $y $piece]
        }
        if {$count == 0} {
          dict lappend missing [list $x $y] $piece
        }
      }
    }
  }
  incr tested [llength [lsort -unique $positions]]
}
foreach position [lrange [dict keys $missing] 0 9] {
  lassign $position x y
  failed [format "square at (%s, %s) um holds no whole %s" [micron $x] [micron $y] \
    [join [dict get $missing $position] ", "]]
}
if {[dict size $missing] > 10} {
  failed "square: [dict size $missing] square positions lack a whole piece, the first 10 are listed"
}
puts "squares: $tested square positions tested at [llength $heights] heights"
foreach piece $pieces {
  if {$least($piece) ne {}} {
    lassign $least($piece) count x y
    puts [format "  fewest whole %-7s %d, at (%s, %s) um" $piece $count [micron $x] [micron $y]]
  }
}
if {$worst ne {}} {
  lassign $worst count x y piece
  puts [format "worst square at (%s, %s) um holds %d whole %s" [micron $x] [micron $y] $count $piece]
} else {
  failed "square: no 100 um square lies in free core"
}

# spare area
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spare area %.0f um2, %.2f%% of %.0f um2 of standard cells (target about 2%%)" $spare_area \
  [expr {100 * $spare_area / $cell_area}] $cell_area]

# clock domains
# a cluster belongs to pclk when its lower left corner lies in the register file's region widened by the same
# 50 um margin as the flow that chose the domains
set margin [expr {50 * $dbu}]
set register_region [$block findRegion regs]
if {$register_region eq "NULL"} {
  failed "no region regs"
  set register_box {0 0 0 0}
} else {
  set boxes [$register_region getBoundaries]
  set register_box [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
lassign $register_box rx0 ry0 rx1 ry1
set rx0 [expr {$rx0 - $margin}]
set ry0 [expr {$ry0 - $margin}]
set rx1 [expr {$rx1 + $margin}]
set ry1 [expr {$ry1 + $margin}]
puts "register-file region with margin: ([micron $rx0], [micron $ry0]) to ([micron $rx1], [micron $ry1]) um"

set region_names [lmap region [$block getRegions] {$region getName}]
foreach name [concat $region_names none] {
  set by_region($name,clk) 0
  set by_region($name,pclk) 0
}
dict for {cluster cells} $clusters {
  regexp {^spare_(clk|pclk)_} $cluster -> domain
  lassign [bounds [dict values $cells]] x0 y0
  set inside [expr {$x0 >= $rx0 && $x0 <= $rx1 && $y0 >= $ry0 && $y0 <= $ry1}]
  if {$domain eq "pclk" && !$inside} {
    failed "$cluster at ([micron $x0], [micron $y0]) um is outside the register-file region"
  } elseif {$domain eq "clk" && $inside} {
    failed "$cluster at ([micron $x0], [micron $y0]) um lies in the register-file region"
  }
  set home none
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x0 >= [$box xMin] && $x0 < [$box xMax] && $y0 >= [$box yMin] && $y0 < [$box yMax]} {
        set home [$region getName]
      }
    }
  }
  incr by_region($home,$domain)
}
puts "clusters by region:"
puts [format "  %-8s %5s %5s" region clk pclk]
foreach name [concat $region_names none] {
  puts [format "  %-8s %5d %5d" $name $by_region($name,clk) $by_region($name,pclk)]
}

# clock leaves near spare flops
# a leaf is a net that a clock buffer, inverter or clock gate drives and that clocks a flop; clocks are traced from
# each port through buffers, inverters and clock gates, and a leaf's branch is the gate above it, or the port
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_name {point} {
  lassign $point x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        return "region [$region getName], ([micron $x], [micron $y]) um"
      }
    }
  }
  return "no region, ([micron $x], [micron $y]) um"
}

set tree 0
set leaf_of_net {}
set net_domain {}
foreach domain {clk pclk} {
  set leaves($domain) {}
  set flops($domain) {}
  set bterm [$block findBTerm $domain]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    failed "no $domain port net"
    continue
  }
  set pending [list [list [$bterm getNet] $domain]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net branch
    if {[dict exists $net_domain [$net getName]]} {
      continue
    }
    dict set net_domain [$net getName] $domain
    set flop_loads 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_gate $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {[is_gate $inst] ? [plain_name $inst] : $branch}]]
        }
        if {[is_buffer $inst] && [$net getBTerms] ne {}} {
          set tree 1
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flop_loads
        if {![string match spare_* [$inst getName]]} {
          lappend flops($domain) [center $inst]
        }
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$flop_loads > 0 && $driver ne "NULL" && ([is_buffer $driver] || [is_gate $driver])} {
      set leaf [list $domain $driver [center $driver] [llength [loads $net]] $branch]
      lappend leaves($domain) $leaf
      dict set leaf_of_net [$net getName] $leaf
    }
  }
}

set side_name [micron $side]
set tied_count 0
set clocked_count 0
set farthest_tied 0
set farthest_clocked 0
set clocked_places {}
if {$tree} {
  puts "clock leaves: clock tree found, [llength $leaves(clk)] clk and [llength $leaves(pclk)] pclk leaves"
} else {
  puts "clock leaves: no clock tree in this database, tied spare flops measured against logic flops of their domain"
}
dict for {cluster cells} $clusters {
  if {![dict exists $cells flop] || ![regexp {^spare_(clk|pclk)_} $cluster -> domain]} {
    continue
  }
  set flop [dict get $cells flop]
  set point [center $flop]
  set clock_net [expr {[dict exists $spare_clock_nets [$flop getName]] ? [dict get $spare_clock_nets [$flop getName]] : ""}]
  if {$clock_net eq ""} {
    continue
  }

  # tied: a leaf of its domain within 100 um with room for the flop (at most 7 sinks), or before the tree a logic
  # flop of its domain within 100 um
  if {[dict exists $tie_nets $clock_net]} {
    incr tied_count
    if {!$tree} {
      set nearest {}
      foreach other $flops($domain) {
        set gap [distance $other $point]
        if {$nearest eq {} || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest eq {} || $nearest > $side} {
        failed "leaf: [$flop getName], tied, has no $domain flop within $side_name um"
      } else {
        set farthest_tied [expr {max($farthest_tied, $nearest)}]
      }
      continue
    }
    set nearest {}
    set roomy {}
    foreach leaf $leaves($domain) {
      lassign $leaf leaf_domain driver place sinks
      set gap [distance $place $point]
      if {$nearest eq {} || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $driver $sinks]
      }
      if {$sinks <= 7 && ($roomy eq {} || $gap < [lindex $roomy 0])} {
        set roomy [list $gap $driver $sinks]
      }
    }
    if {$nearest eq {} || [lindex $nearest 0] > $side} {
      failed "leaf: [$flop getName], tied, has no $domain leaf within $side_name um ([place_name $point])"
    } elseif {$roomy eq {} || [lindex $roomy 0] > $side} {
      failed [format "leaf: %s, tied, has no %s leaf with room within %s um, the nearest %s at %s um has %d sinks" \
        [$flop getName] $domain $side_name [plain_name [lindex $nearest 1]] [micron [lindex $nearest 0]] [lindex $nearest 2]]
    } else {
      set farthest_tied [expr {max($farthest_tied, [lindex $roomy 0])}]
    }
    continue
  }

  # clocked: on its domain's port net before the tree, on a leaf of its domain within 100 um and within the
  # fanout limit of 8 after it
  incr clocked_count
  lappend clocked_places "[$flop getName] [place_name $point]"
  set plain_net [string map {\\ ""} $clock_net]
  if {!$tree} {
    set bterm [$block findBTerm $domain]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $clock_net} {
      failed "[$flop getName]/CLK is on $plain_net, not on the $domain port net"
    }
    continue
  }
  if {![dict exists $leaf_of_net $clock_net]} {
    failed "[$flop getName]/CLK is on $plain_net, no leaf of a clock tree"
    continue
  }
  lassign [dict get $leaf_of_net $clock_net] leaf_domain driver place sinks
  set gap [distance $place $point]
  if {$leaf_domain ne $domain} {
    failed "[$flop getName]/CLK is on $plain_net, a $leaf_domain leaf, not a $domain leaf"
  } elseif {$gap > $side} {
    failed [format "leaf: %s is clocked from %s, %s um away, over %s um" [$flop getName] [plain_name $driver] [micron $gap] $side_name]
  } elseif {$sinks > 8} {
    failed [format "leaf: %s is clocked from %s, which has %d sinks, above 8" [$flop getName] [plain_name $driver] $sinks]
  } else {
    set farthest_clocked [expr {max($farthest_clocked, $gap)}]
  }
}
if {$tree} {
  puts [format "  %d spare flops tied, the farthest %s um from its nearest leaf with room" $tied_count [micron $farthest_tied]]
  puts [format "  %d spare flops clocked, the farthest %s um from its leaf's driver" $clocked_count [micron $farthest_clocked]]
} else {
  puts [format "  %d spare flops tied, the farthest %s um from its nearest logic flop" $tied_count [micron $farthest_tied]]
  puts "  $clocked_count spare flops clocked from their domain's port net"
}
foreach entry $clocked_places {
  puts "    $entry"
}

if {[llength $failures] > 0} {
  puts "check_spares: [llength $failures] failures in $database"
  exit 1
}
puts "check_spares: passed on $database"
exit 0
