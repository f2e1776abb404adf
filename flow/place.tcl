source [file join [file dirname [info script]] common.tcl]

read_db $build/pdn.odb
read_timing_views
read_constraints $::env(SDC_FILE)
set_corner_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
check_unconstrained


# tie cells
# synthesis leaves one tie cell for each constant, with up to a thousand loads across the die, so every load gets
# its own, placed with it and in its load's group
set before [inst_names]
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        set group [[$load getInst] getGroup]
        if {$load ne $iterm && $group ne "NULL"} {
          $group addInst $inst
          break
        }
      }
    }
  }
}

# tie cells of macro pins
# a tie cell has one light net, so global placement lets it drift far from a macro pin into empty core; it is set
# just outside the halo in front of its pin and held there through global placement
set macro_ties {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set macro [$load getInst]
      if {$load eq $iterm || ![[$macro getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set box [$macro getBBox]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 {set x [expr {[$box xMin] - $halo - $width}]}
        1 {set x [expr {[$box xMax] + $halo}]}
        2 {set y [expr {[$box yMin] - $halo - $height}]}
        3 {set y [expr {[$box yMax] + $halo}]}
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend macro_ties $inst
    }
  }
}

# global placement
# with fences, global placement leaves the cells outside every region piled up (their overflow stays near 1),
# so a first pass without regions seeds every cell, and a second pass moves the groups into their regions
# while the other cells keep their seeded places
without_regions {
  global_placement -density $::env(PLACE_DENSITY)
}

# channel cells start from the height of their bank pins
# from the first pass's places, the fenced pass left the capture registers a median 60 to 120 um from their bank pins (third
# pass, trials C and E), and the channels ran out of vertical tracks; so a cell wired to a bank pin starts in front of it, and
# the other cells of a channel at the mean place of their seeded neighbours, before the second pass
proc seed_channel {group} {
  upvar #0 dbu dbu
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set inset [expr {round(8 * $dbu)}]
  set seeded {}
  set pinned {}
  set rest {}
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # the clock is not yet typed as one here, and reaches every bank; wide nets are left out
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            set sum_x [expr {$sum_x + min(max($x, $x0 + $inset), $x1 - $inset)}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      dict set seeded $inst 1
      lappend pinned $inst
    } else {
      lappend rest $inst
    }
  }
  set middle [expr {($x0 + $x1) / 2}]
  for {set round 0} {$round < 3 && [llength $rest]} {incr round} {
    set left {}
    set placed {}
    foreach inst $rest {
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
          continue
        }
        foreach other [$net getITerms] {
          if {[dict exists $seeded [$other getInst]]} {
            set sum_y [expr {$sum_y + [lindex [[$other getInst] getLocation] 1]}]
            incr count
          }
        }
      }
      if {$count} {
        lappend placed [list $inst [expr {round($sum_y / $count)}]]
      } else {
        lappend left $inst
      }
    }
    foreach entry $placed {
      lassign $entry inst y
      $inst setLocation $middle $y
      dict set seeded $inst 1
    }
    set rest $left
  }
  puts "seeded [dict size $seeded] cells of [$group getName] from the bank pins, [llength $rest] left at their places"
  return $pinned
}
# marks the sites of a held cell in a channel's site map
proc mark {rows usedname inst} {
  upvar 1 $usedname used
  set b [$inst getBBox]
  set index 0
  foreach row $rows {
    lassign $row y first count site
    if {[$b yMin] < $y + 1 && [$b yMax] > $y} {
      for {set s [expr {max(0, ([$b xMin] - $first) / $site)}]} {$s < $count && $first + $s * $site < [$b xMax]} {incr s} {
        set used($index,$s) 1
      }
    }
    incr index
  }
}

# the cells wired to a bank pin are set on free sites next to their seeds and held through the second pass, which
# would spread them along the channel, where every place costs the same wire length; the site map of the channel's
# rows starts with the cells already held there (the tie cells of the bank pins)
proc pin_cells {group insts} {
  upvar #0 dbu dbu block block
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] >= [$box yMin] && [$rbox yMax] <= [$box yMax] && [$rbox xMax] > [$box xMin] && [$rbox xMin] < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set first [expr {[$rbox xMin] + int(ceil(double(max(0, [$box xMin] - [$rbox xMin])) / $site)) * $site}]
      set last [expr {min([$rbox xMax], [$box xMax])}]
      lappend rows [list [$rbox yMin] $first [expr {($last - $first) / $site}] $site [$row getOrient]]
    }
  }
  set index 0
  foreach row $rows {
    lassign $row y first count site
    for {set s 0} {$s < $count} {incr s} {
      set used($index,$s) 0
    }
    incr index
  }
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      mark $rows used $inst
    }
  }
  set pinned 0
  foreach inst $insts {
    lassign [$inst getLocation] tx ty
    set width [[$inst getMaster] getWidth]
    set best {}
    set cost 1e18
    set index 0
    foreach row $rows {
      lassign $row y first count site orient
      set dy [expr {abs($y - $ty)}]
      if {$dy < $cost} {
        set need [expr {int(ceil(double($width) / $site))}]
        set centre [expr {max(0, min($count - $need, round(($tx - $first) / double($site))))}]
        for {set step 0} {$step < $count} {incr step} {
          set free 0
          foreach s [list [expr {$centre - $step}] [expr {$centre + $step}]] {
            if {$s < 0 || $s + $need > $count} {
              continue
            }
            set free 1
            for {set k 0} {$k < $need} {incr k} {
              if {$used($index,[expr {$s + $k}])} {
                set free 0
                break
              }
            }
            if {$free} {
              break
            }
          }
          if {$free && $s >= 0 && $s + $need <= $count} {
            set c [expr {$dy + abs($first + $s * $site - $tx)}]
            if {$c < $cost} {
              set cost $c
              set best [list $index $s $need]
            }
            break
          }
        }
      }
      incr index
    }
    if {$best eq {}} {
      continue
    }
    lassign $best index s need
    lassign [lindex $rows $index] y first count site orient
    for {set k 0} {$k < $need} {incr k} {
      set used($index,[expr {$s + $k}]) 1
    }
    $inst setOrient $orient
    $inst setLocation [expr {$first + $s * $site}] $y
    $inst setPlacementStatus FIRM
    # a held cell leaves its group until the second pass is done, so that the pass sees it as a fixed cell
    # outside every region, as it sees the loose cells (not tried with the cell left in its group)
    $group removeInst $inst
    lappend ::held [list $inst $group]
    incr pinned
  }
  puts "held [format %d $pinned] of [llength $insts] cells of [$group getName] on sites next to their bank pins"
  return $pinned
}

set seeded {}
set held {}
foreach group [$block getGroups] {
  if {[string match channel* [$group getName]]} {
    set pins [seed_channel $group]
    if {$::env(SEED_CHANNELS_FIRM)} {
      pin_cells $group $pins
      set seeded [concat $seeded $pins]
    }
  }
}

set loose {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    lappend loose $inst
  }
}

# count store beside the stack (COUNT_STORE_OUT 2)
# the first pass leaves most of the count store south of the lower count table, between the table pins in the
# table channel and the readers in the middle regions, and every table address, read word and capture net then
# crosses the lower table, whose Metal1 to Metal4 are obstructed or taken by its supply pins (R5 and R6: 2,131
# of the global route's overflow, all where the capacity is zero); here those cells are moved, before the
# second pass, into the free strips west and east of the stack, which open onto the table channel's ends, and
# the corridor under the stack is closed to placement, so that no count-store cell of the first pass is set down south of the
# lower table (the buffers that repair puts on their long nets still were, in trial T11b)
if {$::env(COUNT_STORE_OUT) == 2} {
  set stack {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TABLE_MACRO)} {
      lappend stack [$inst getBBox]
    }
  }
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set stack_x0 [expr {min([[lindex $stack 0] xMin], [[lindex $stack 1] xMin]) - $halo}]
  set stack_x1 [expr {max([[lindex $stack 0] xMax], [[lindex $stack 1] xMax]) + $halo}]
  set stack_y0 [expr {min([[lindex $stack 0] yMin], [[lindex $stack 1] yMin]) - $halo}]
  set middle_x0 1e12
  set middle_x1 -1e12
  set middle_y1 -1e12
  foreach region [$block getRegions] {
    if {[$region getName] in {input search packer}} {
      foreach box [$region getBoundaries] {
        set middle_x0 [expr {min($middle_x0, [$box xMin])}]
        set middle_x1 [expr {max($middle_x1, [$box xMax])}]
        set middle_y1 [expr {max($middle_y1, [$box yMax])}]
      }
    }
  }
  set core_y1 [$core yMax]
  # the global placer counts a placement blockage as fixed area inside every region (GPL-0301 on the input
  # region), so the corridor is closed after the second pass, before legalization
  set corridor [list $stack_x0 $middle_y1 $stack_x1 $stack_y0]
  # the strips' shares of the moved cells follow their areas; within a strip the cells keep their order in x and y
  set west_width [expr {$stack_x0 - $middle_x0}]
  set east_width [expr {$middle_x1 - $stack_x1}]
  set split [expr {$middle_x0 + ($middle_x1 - $middle_x0) * $west_width / double($west_width + $east_width)}]
  set moving {}
  set low_y 1e12
  foreach inst $loose {
    if {![string match u_count_store/* [plain_name $inst]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $middle_x0 && $x < $middle_x1 && $y < $stack_y0} {
      lappend moving [list $inst $x $y]
      set low_y [expr {min($low_y, $y)}]
    }
  }
  set span_y [expr {max(1, $stack_y0 - $low_y)}]
  foreach entry $moving {
    lassign $entry inst x y
    set height [expr {($y - $low_y) / double($span_y)}]
    set new_y [expr {round($middle_y1 + $height * ($core_y1 - $middle_y1 - [[$inst getMaster] getHeight]))}]
    if {$x < $split} {
      set new_x [expr {round($middle_x0 + ($x - $middle_x0) / double($split - $middle_x0) * ($west_width - [[$inst getMaster] getWidth]))}]
    } else {
      set new_x [expr {round($stack_x1 + ($x - $split) / double($middle_x1 - $split) * ($east_width - [[$inst getMaster] getWidth]))}]
    }
    $inst setLocation $new_x $new_y
  }
  puts "moved [llength $moving] count-store cells from south of the stack into the strips beside it"
}
foreach inst $loose {
  $inst setPlacementStatus FIRM
}
set modes -routability_driven
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend modes -timing_driven
}
global_placement -skip_initial_place {*}$modes -density $::env(PLACE_DENSITY)
if {[info exists corridor]} {
  odb::dbBlockage_create $block {*}$corridor
}
foreach inst [concat $loose $macro_ties $seeded] {
  $inst setPlacementStatus PLACED
}
foreach entry $held {
  lassign $entry inst group
  $group addInst $inst
}

# the count store and the configuration synchronizer have no region; the cells of theirs that the first pass
# left inside the middle regions are set down at the head of those regions, around the count tables, and those
# left on the count tables join no region, so that the legalizer spreads them all around the tables (in the
# third pass's floorplan, 45,000 um2 of them joined the packer's region, which read 63.6% against 53 +- 10)
# (COUNT_STORE_OUT 1); with 0 they join the region they lie in, as in the third pass's trial K; with 2 they were
# moved beside the stack before the second pass, and join no region either
set band_cells {}
if {$::env(COUNT_STORE_OUT) == 1} {
  set middle_boxes {}
  foreach region [$block getRegions] {
    if {[$region getName] in {input search packer}} {
      foreach box [$region getBoundaries] {
        lappend middle_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set moved 0
  foreach inst $loose {
    if {![regexp {^u_(count_store|config_sync|core_reset|apb_reset)/} [plain_name $inst]]} {
      continue
    }
    dict set band_cells [$inst getName] 1
    lassign [$inst getLocation] x y
    foreach box $middle_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $inst setLocation $x $y1
        incr moved
        break
      }
    }
  }
  puts "moved $moved count-store cells out of the middle regions"
} elseif {$::env(COUNT_STORE_OUT) == 2} {
  foreach inst $loose {
    if {[string match u_count_store/* [plain_name $inst]]} {
      dict set band_cells [$inst getName] 1
    }
  }
}

# the legalizer keeps cells without a group out of every region, so the loose cells that the first pass left
# inside one, such as the tie cells at the bank pins, join its group
join_regions {} $band_cells

# from here on a region only keeps its own cells in; the legalizer still keeps cells of no group out of every
# region, so each later stage adds its new cells to the group of the region they land in
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# scan chains, stitched along the global placement
source [file join [file dirname [info script]] scan_chains.tcl]

# port buffers
set before [inst_names]
# every switching port gets a buffer of its own; buffer_ports passes over inputs under case analysis (test_mode and
# scan_en), which get theirs by hand, and the clock ports get the root buffers of their trees
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in {clk pclk}} {
    continue
  }
  set loads [$net getITerms]
  set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match sg13g2_buf_* $masters])} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$pin xMin])) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin yMin])) / double($dbu)}]
  insert_buffer -net [get_nets [list [$net getName]]] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name ${name}_buffer -net_name ${name}_buffered -location [list $x $y]
}

# buffer trees of the scan enable, test mode and resets
source [file join [file dirname [info script]] signal_trees.tcl]
build_signal_tree [port_tree_net scan_en] scan_en
build_signal_tree [port_tree_net test_mode] test_mode
build_signal_tree [leaving_tree_net u_core_reset] core_reset
build_signal_tree [leaving_tree_net u_apb_reset] apb_reset

# electrical repair
repair_design
global_connect
join_regions $before

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  estimate_parasitics -placement
  check_unconstrained
  check_supplies
  report_worst_slack -max -digits 3
  write_db $build/global_place.odb
  exit
}

# spare clusters
set cluster {
  flop sg13g2_sdfrbpq_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  mux sg13g2_mux2_1
  tie sg13g2_tielo
}
set cluster_length 0
dict for {role cell} $cluster {
  set master($role) [[ord::get_db] findMaster $cell]
  incr cluster_length [$master($role) getWidth]
}

# a 100 um square anywhere in free core holds a whole cluster when the x pitch plus the cluster length and
# the y pitch plus one row are both at most 100 um
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set pitch_x [expr {min($::env(SPARE_PITCH_X) * $dbu, 100 * $dbu - $cluster_length) / $site_width * $site_width}]
set pitch_y [expr {min($::env(SPARE_PITCH_Y) * $dbu, 100 * $dbu - $row_height) / $row_height * $row_height}]

# pclk clusters go to the register file's region and 50 um around it
set register_region [$block findRegion regs]
if {$register_region eq "NULL"} {
  fail "no region regs for the pclk spare clusters"
}
set register_boxes [$register_region getBoundaries]
set margin [expr {50 * $dbu}]
set pclk_x0 [expr {[tcl::mathfunc::min {*}[lmap box $register_boxes {$box xMin}]] - $margin}]
set pclk_y0 [expr {[tcl::mathfunc::min {*}[lmap box $register_boxes {$box yMin}]] - $margin}]
set pclk_x1 [expr {[tcl::mathfunc::max {*}[lmap box $register_boxes {$box xMax}]] + $margin}]
set pclk_y1 [expr {[tcl::mathfunc::max {*}[lmap box $register_boxes {$box yMax}]] + $margin}]

# spare flop clocks
# a spare flop's clock pin is tied low with its other inputs, so that the tree is built without it, wherever a logic
# flop of its domain stands within SPARE_LOGIC_REACH after global placement. The tree is built later, so the rule
# stands in for the leaf distance: in R25's final database 99% of the logic flops lay within 51 um of their leaf's
# driver, and every spare flop with a logic flop of its domain within 50 um had a leaf within 67 um.
# scripts/check_spares.tcl judges the 100 um on the final database. Where no logic flop is that near (east of the bank
# row, beside the count tables, at the foot of the register strip), the flop stays on its domain's port net, because
# the tree builder then hangs it on a leaf beside it (R8 to R11 tied all of them and left 18 with no leaf within 100 um)
foreach domain {clk pclk} {
  set bterm [$block findBTerm $domain]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no $domain port net for the spare flops"
  }
  set clock_net($domain) [$bterm getNet]
}
set logic_reach [expr {round($::env(SPARE_LOGIC_REACH) * $dbu)}]
set logic_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  set fx [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set fy [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  dict lappend logic_flops [list $domain [expr {$fx / $logic_reach}] [expr {$fy / $logic_reach}]] [list $fx $fy]
}

proc logic_flop_near {domain x y} {
  set reach $::logic_reach
  for {set bx [expr {$x / $reach - 1}]} {$bx <= $x / $reach + 1} {incr bx} {
    for {set by [expr {$y / $reach - 1}]} {$by <= $y / $reach + 1} {incr by} {
      if {![dict exists $::logic_flops [list $domain $bx $by]]} {
        continue
      }
      foreach point [dict get $::logic_flops [list $domain $bx $by]] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        return [$region getName]
      }
    }
  }
  return none
}

set clocked_spares {}
set count(clk) 0
set count(pclk) 0
set untouchable {}
set tie_nets {}
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $pitch_y} {
  for {set x [$core xMin]} {$x + $cluster_length <= [$core xMax]} {incr x $pitch_x} {
    # only where a row, cut around the macros and their halos, holds the whole cluster
    set free 0
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x + $cluster_length <= [$box xMax]} {
        set free 1
        set orient [$row getOrient]
        break
      }
    }
    # with SPARES_IN_REGIONS, only where placement regions cover the whole cluster, since a spare flop away from
    # the logic has no clock leaf near it (R8: 14 clusters east of the bank row and beside the tables)
    if {$free && $::env(SPARES_IN_REGIONS)} {
      set reach $x
      while {$free && $reach < $x + $cluster_length} {
        set next $reach
        foreach region [$block getRegions] {
          foreach box [$region getBoundaries] {
            if {[$box xMin] <= $reach && $reach < [$box xMax] && [$box yMin] <= $y && $y + $row_height <= [$box yMax]} {
              set next [expr {max($next, [$box xMax])}]
            }
          }
        }
        if {$next == $reach} {
          set free 0
        }
        set reach $next
      }
    }
    # nor where a placement blockage closes the rows
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && $x < [$box xMax] && $x + $cluster_length > [$box xMin]
          && $y < [$box yMax] && $y + $row_height > [$box yMin]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set domain [expr {$x >= $pclk_x0 && $x <= $pclk_x1 && $y >= $pclk_y0 && $y <= $pclk_y1 ? "pclk" : "clk"}]
    set name spare_${domain}_[incr count($domain)]
    set tie_net [odb::dbNet_create $block ${name}_low]
    set flop_x [expr {$x + [$master(flop) getWidth] / 2}]
    set flop_y [expr {$y + $row_height / 2}]
    set near_logic [logic_flop_near $domain $flop_x $flop_y]
    if {!$near_logic} {
      lappend clocked_spares [list ${name}_flop [region_at $flop_x $flop_y] $flop_x $flop_y]
    }
    set left $x
    dict for {role cell} $cluster {
      set inst [odb::dbInst_create $block $master($role) ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [$master($role) getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {$role eq "flop" && [$mterm getName] eq "CLK" && !$near_logic} {
          $iterm connect $clock_net($domain)
        } elseif {[$mterm getSigType] ni {POWER GROUND} && ([$mterm getIoType] eq "INPUT" || $role eq "tie")} {
          $iterm connect $tie_net
        }
      }
      if {$role ne "flop"} {
        lappend untouchable [$inst getName]
      }
    }
    lappend tie_nets ${name}_low
  }
}

# global_connect skips dont_touch cells, so the supplies are joined first; a dont_touch flop stops the clock
# tree builder (ODB-0370), so the spare flops stay free
global_connect
set_dont_touch [get_cells $untouchable]
set_dont_touch [get_nets $tie_nets]
check_supplies
puts "spare clusters: $count(clk) clk, $count(pclk) pclk"
puts "spare flops clocked, no logic flop of their domain within $::env(SPARE_LOGIC_REACH) um: [llength $clocked_spares]"
foreach entry $clocked_spares {
  lassign $entry name region x y
  puts [format "  %-20s region %-7s (%.1f, %.1f) um" $name $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# detailed placement
# seeded cells that ended inside a fence can lie far from free rows
detailed_placement -max_displacement {2000 1600}
optimize_mirroring
sta::redirect_string_begin
set code [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$code} {
  fail "check_placement: $message"
}

write_db $build/place.odb

# reports
estimate_parasitics -placement
check_unconstrained

set macro_area 0.0
set cell_area 0.0
set cells 0
set keep_outs {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set report [open $reports/place.txt w]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%% (cells over core less macros)" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $report "spare clusters $count(clk) clk, $count(pclk) pclk"
puts $report "spare flops clocked [llength $clocked_spares], tied [expr {$count(clk) + $count(pclk) - [llength $clocked_spares]}]"
foreach entry $clocked_spares {
  lassign $entry name region x y
  puts $report [format "  %-20s region %-7s (%.1f, %.1f) um" $name $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# region density counts the region less any macro and its halo
foreach region [$block getRegions] {
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + [$box getDX] * double([$box getDY])}]
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set region_area [expr {$region_area - $dx * double($dy)}]
      }
    }
  }
  set region_area [expr {$region_area / $dbu / $dbu}]
  set inside [std_cell_area [[lindex [$region getGroups] 0] getInsts]]
  puts $report [format "region %-7s density %.1f%% (%.0f of %.0f um2)" [$region getName] [expr {100 * $inside / $region_area}] \
    $inside $region_area]
}
close $report

sta::redirect_string_begin
report_design_area
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
set text [sta::redirect_string_end]
set report [open $reports/place.txt a]
puts $report $text
close $report
set report [open $reports/place.txt]
puts [read $report]
close $report
