source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] b0_antenna.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(B0_BUILD)
set route [expr {[info exists ::env(B0_ROUTE)] ? $::env(B0_ROUTE) : 1}]
set max_gates [expr {[info exists ::env(B0_MAX_GATES)] ? $::env(B0_MAX_GATES) : 30}]
file mkdir $out $out/reports
read_db $::env(B0_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}
set before [places]

# patch from the two netlists
write_verilog -remove_cells $::env(FILL_CELLS) $out/a0.v
set liberty [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_SLOW_LIBS)]
if {[catch {exec python3 $root/eco/b0_patch.py --a0 $out/a0.v --b0 $::env(B0_FLAT) --liberty {*}$liberty \
      --max-gates $max_gates --work $out/patch --patch $out/patch.txt >@ stdout 2>@ stderr}]} {
  fail "no patch"
}

foreach net [$block getNets] {
  set net_by_name([string map {\\ ""} [$net getName]]) $net
}
foreach inst [$block getInsts] {
  set inst_by_name([plain_name $inst]) $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return {}
}

proc loads {net} {
  return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}

# the nets of a buffer tree, its root first
proc tree {net} {
  set result [list $net]
  for {set index 0} {$index < [llength $result]} {incr index} {
    foreach iterm [[lindex $result $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend result [$output getNet]
        }
      }
    }
  }
  return $result
}

# the member of a tree nearest to a point with room for one more load; with none, the nearest, and the net is
# listed in the report as over the fanout limit, because no buffer can be added
set over_fanout {}
proc nearest_member {root point {strict 0}} {
  set best NULL
  set best_distance 1e18
  set members [tree $root]
  set roomy [lmap net $members {expr {[loads $net] < 8 ? $net : [continue]}}]
  if {$roomy eq {}} {
    if {$strict} {
      return NULL
    }
    set roomy $members
    dict set ::over_fanout [$root getName] 1
  }
  foreach net $roomy {
    set place [net_place $net]
    if {$place eq {}} {
      continue
    }
    set gap [distance $place $point]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    fail "no net of the tree of [$root getName] has room for another load"
  }
  return $best
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# patch file
set cuts {}
set flop_outputs {}
set new_flops {}
set flop_branch {}
set sinks {}
set gates {}
set file [open $out/patch.txt]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    cut { dict set cuts [lindex $line 1] [lindex $line 2] }
    flop_output { dict set flop_outputs [lindex $line 1] [lindex $line 2] }
    flop {
      dict set new_flops [lindex $line 1] [lindex $line 2]
      dict set flop_branch [lindex $line 1] [lindex $line end]
    }
    sink { lappend sinks [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    "" {}
    default { fail "patch line not understood: $line" }
  }
}
close $file
foreach {key name} $cuts {
  if {![info exists net_by_name($name)]} {
    fail "A0 net $name of the patch is not in the database"
  }
}

# free spares by kind, untouched since placement
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(clk|pclk)_(\d+)_(flop|nand|nor|inv|mux)$} [$inst getName] -> domain index role]} {
    continue
  }
  # a spare flop's clock pin hangs on a leaf of its domain since placement; every other input is tied low
  set tied 1
  foreach iterm [$inst getITerms] {
    if {$role eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [expr {$role eq "flop" ? "flop_$domain" : $role}] $inst
  }
}
proc take_spare {kind point} {
  set best NULL
  set best_distance 1e18
  foreach inst [dict get $::free $kind] {
    set gap [distance [center $inst] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare of kind $kind"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

proc centroid {points} {
  if {$points eq {}} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# clock leaves of A0
# a leaf is a net that a clock buffer, inverter or clock gate drives and that clocks flops; its branch is the clock
# gate above it, or the port where no gate stands between
set leaves {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no $port port net"
  }
  set pending [list [list [$bterm getNet] $port]]
  set seen {}
  while {$pending ne {}} {
    set pending [lassign $pending entry]
    lassign $entry net branch
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops_here 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_buffer $inst] || [is_gate $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {[is_gate $inst] ? [plain_name $inst] : $branch}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flops_here
      }
    }
    set driver [driver_of $net]
    if {$flops_here > 0 && $driver ne "NULL" && ([is_clock_buffer [$driver getInst]] || [is_gate [$driver getInst]])} {
      dict set leaves [$net getName] [list $net $port $branch [center [$driver getInst]]]
    }
  }
}
puts "clock leaves: [dict size $leaves], branches [lsort -unique [lmap {key leaf} $leaves {lindex $leaf 2}]]"

# new flops with their clock leaves
# each takes the free spare flop of its domain nearest the registers of its own module among those with a leaf of
# the register's branch (the same clock gate, or none) within 100 um that drives at most 7 sinks, so at most 8 after
# it joins; the leaf is the nearest such, measured to its driver. A spare flop clocked since placement keeps its leaf
# when that is of the branch
set used {}
set flop_inst {}
set flop_leaf {}
set joined {}
set leaf_reach [expr {100 * $dbu}]
foreach {name clock} $new_flops {
  set branch [dict get $flop_branch $name]
  set module [lindex [split $name /] 0]
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "$module/*" [plain_name $inst]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend points [center $inst]
    }
  }
  set target [centroid $points]
  set candidates [lmap {key leaf} $leaves {expr {[lindex $leaf 1] eq $clock && [lindex $leaf 2] eq $branch ? $leaf : [continue]}}]
  if {$candidates eq {}} {
    fail "no clock leaf of $clock behind $branch for $name"
  }
  set best {}
  foreach spare [expr {[dict exists $free flop_$clock] ? [dict get $free flop_$clock] : {}}] {
    set point [center $spare]
    set own [[$spare findITerm CLK] getNet]
    set choice {}
    if {$own ne "NULL" && [dict exists $leaves [$own getName]]} {
      lassign [dict get $leaves [$own getName]] net port own_branch place
      set gap [distance $place $point]
      if {$own_branch eq $branch && $gap <= $leaf_reach} {
        set choice [list $net [expr {[loads $net] - 1}] $gap 1]
      }
    }
    if {$choice eq {}} {
      foreach leaf $candidates {
        lassign $leaf net port leaf_branch place
        set gap [distance $place $point]
        set sinks_before [expr {[loads $net] + ([dict exists $joined [$net getName]] ? [dict get $joined [$net getName]] : 0)}]
        if {$gap <= $leaf_reach && $sinks_before <= 7 && ($choice eq {} || $gap < [lindex $choice 2])} {
          set choice [list $net $sinks_before $gap 0]
        }
      }
    }
    if {$choice eq {}} {
      continue
    }
    set gap [distance $point $target]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $spare $choice]
    }
  }
  if {$best eq {}} {
    fail "no free $clock spare flop has a leaf behind $branch with at most 7 sinks within 100 um, for $name"
  }
  lassign $best gap spare choice
  dict set free flop_$clock [lsearch -all -inline -not -exact [dict get $free flop_$clock] $spare]
  dict set flop_inst $name $spare
  dict set flop_leaf $name $choice
  dict incr joined [[lindex $choice 0] getName]
  lappend used [list [$spare getName] $name]
}

# points that each patch net touches in the layout
proc known_point {key} {
  if {[dict exists $::cuts $key]} {
    return [net_place $::net_by_name([dict get $::cuts $key])]
  }
  if {[dict exists $::flop_outputs $key]} {
    return [center [dict get $::flop_inst [dict get $::flop_outputs $key]]]
  }
  if {[dict exists $::placed_net $key]} {
    return [dict get $::placed_net $key]
  }
  return {}
}
set placed_net {}
foreach sink $sinks {
  lassign $sink name pin key
  set inst [expr {[dict exists $flop_inst $name] ? [dict get $flop_inst $name] : $inst_by_name($name)}]
  dict lappend sink_points $key [center $inst]
}

# gates onto spares: those nearest the layout first, each at the middle of what it touches
set gate_inst {}
set pending $gates
while {$pending ne {}} {
  set best {}
  set best_points -1
  foreach gate $pending {
    lassign $gate id master
    set points {}
    foreach pair [lrange $gate 2 end] {
      lassign [split $pair =] pin key
      set point [known_point $key]
      if {$point ne {}} {
        lappend points $point
      }
      if {[dict exists $sink_points $key]} {
        lappend points {*}[dict get $sink_points $key]
      }
    }
    if {[llength $points] > $best_points} {
      set best $gate
      set best_points [llength $points]
      set best_place [centroid $points]
    }
  }
  if {$best_place eq {}} {
    set best_place [centroid [lmap item [dict values $gate_inst] {center $item}]]
  }
  lassign $best id master
  set kind [dict get {sg13g2_inv_1 inv sg13g2_nand2_1 nand sg13g2_nor2_1 nor sg13g2_mux2_1 mux} $master]
  set spare [take_spare $kind $best_place]
  dict set gate_inst $id $spare
  lappend used [list [$spare getName] $id]
  foreach pair [lrange $best 2 end] {
    lassign [split $pair =] pin key
    if {[[[$spare getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set placed_net $key [center $spare]
    }
  }
  set pending [lsearch -all -inline -not -exact $pending $best]
}

# the greedy choice spreads a chain over the clusters it reaches first (B0 on R8: the reservation's spares stood
# up to 430 um apart and their wires gave 30 to 80 fF a gate), so the assignment is then improved by moves to free
# spares of the same kind and swaps between used ones; a net's length is the half perimeter of its known points
# (A0's drivers and sinks, the new flops, and the gates' spares)
set net_gates {}
set gate_keys {}
foreach gate $gates {
  lassign $gate id master
  foreach pair [lrange $gate 2 end] {
    lassign [split $pair =] pin key
    dict lappend net_gates $key $id
    dict lappend gate_keys $id $key
  }
}
set net_fixed {}
foreach key [dict keys $net_gates] {
  set points {}
  if {[dict exists $cuts $key]} {
    lappend points [net_place $net_by_name([dict get $cuts $key])]
  }
  if {[dict exists $flop_outputs $key]} {
    lappend points [center [dict get $flop_inst [dict get $flop_outputs $key]]]
  }
  if {[dict exists $sink_points $key]} {
    lappend points {*}[dict get $sink_points $key]
  }
  dict set net_fixed $key [lsearch -all -inline -not -exact $points {}]
}
set gate_pos {}
dict for {id spare} $gate_inst {
  dict set gate_pos $id [center $spare]
}
proc net_length {key} {
  set points [dict get $::net_fixed $key]
  foreach id [lsort -unique [dict get $::net_gates $key]] {
    lappend points [dict get $::gate_pos $id]
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}
set kind_of {sg13g2_inv_1 inv sg13g2_nand2_1 nand sg13g2_nor2_1 nor sg13g2_mux2_1 mux}
# wire length alone let the reservation's borrow chain hop between far clusters (B0 on R27's A0: nine spares in
# series with hops of 95, 70, 95, 73, 239 and 147 um, nets of 49 to 68 fF, and setup -0.017 ns at credit[12]), so a
# choice is judged first by the patch's longest path, in um of wire along it plus a stage's own delay counted as
# 80 um of wire (about 0.2 ns a stage against 2.5 ps a um for a spare of drive 1 on that path), and then by the
# total wire length
set stage_um [expr {80 * $dbu}]
set gate_inputs {}
set key_driver {}
foreach gate $gates {
  lassign $gate id master
  set db_master [[ord::get_db] findMaster $master]
  dict set gate_inputs $id {}
  foreach pair [lrange $gate 2 end] {
    lassign [split $pair =] pin key
    if {[[$db_master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set key_driver $key $id
    } else {
      dict lappend gate_inputs $id $key
    }
  }
}
# keys in an order where each gate's inputs come before its output
set key_order {}
set placed_keys {}
set open_keys [dict keys $net_gates]
while {$open_keys ne {}} {
  set rest {}
  foreach key $open_keys {
    set ready 1
    if {[dict exists $key_driver $key]} {
      foreach input [dict get $gate_inputs [dict get $key_driver $key]] {
        if {![dict exists $placed_keys $input]} {
          set ready 0
        }
      }
    }
    if {$ready} {
      lappend key_order $key
      dict set placed_keys $key 1
    } else {
      lappend rest $key
    }
  }
  if {[llength $rest] == [llength $open_keys]} {
    fail "the patch's gates form a loop through [lsort $rest]"
  }
  set open_keys $rest
}
set length_of {}
foreach key $key_order {
  dict set length_of $key [net_length $key]
}
proc cost {} {
  set total 0
  set longest 0
  set arrival {}
  foreach key $::key_order {
    set length [dict get $::length_of $key]
    incr total $length
    set at $length
    if {[dict exists $::key_driver $key]} {
      set before 0
      foreach input [dict get $::gate_inputs [dict get $::key_driver $key]] {
        set before [expr {max($before, [dict get $arrival $input])}]
      }
      set at [expr {$at + $::stage_um + $before}]
    }
    dict set arrival $key $at
    set longest [expr {max($longest, $at)}]
  }
  return [list $longest $total]
}
proc better {a b} {
  return [expr {[lindex $a 0] < [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] < [lindex $b 1])}]
}
# trial placement of gates at points, its cost, and the lengths restored
proc trial {moves} {
  set saved {}
  foreach {id point} $moves {
    lappend saved $id [dict get $::gate_pos $id]
    dict set ::gate_pos $id $point
  }
  set keys [lsort -unique [concat {*}[lmap {id point} $moves {dict get $::gate_keys $id}]]]
  set old_lengths {}
  foreach key $keys {
    lappend old_lengths $key [dict get $::length_of $key]
    dict set ::length_of $key [net_length $key]
  }
  set result [cost]
  foreach {id point} $saved {
    dict set ::gate_pos $id $point
  }
  foreach {key length} $old_lengths {
    dict set ::length_of $key $length
  }
  return $result
}
proc settle {moves} {
  foreach {id point} $moves {
    dict set ::gate_pos $id $point
    foreach key [dict get $::gate_keys $id] {
      dict set ::length_of $key [net_length $key]
    }
  }
}
set cost_before [cost]
set reach [expr {400 * $dbu}]
set passes 0
for {set pass 0} {$pass < 20} {incr pass} {
  incr passes
  set changed 0
  foreach gate $gates {
    lassign $gate id master
    set kind [dict get $kind_of $master]
    set here [dict get $gate_pos $id]
    set best_cost [cost]
    set best_move {}
    # moves to a free spare of the kind within reach
    foreach candidate [dict get $free $kind] {
      set place [center $candidate]
      if {[distance $place $here] > $reach} {
        continue
      }
      set result [trial [list $id $place]]
      if {[better $result $best_cost]} {
        set best_cost $result
        set best_move [list move $candidate]
      }
    }
    # swaps with another gate of the kind
    foreach other $gates {
      lassign $other other_id other_master
      if {$other_id eq $id || $other_master ne $master} {
        continue
      }
      set there [dict get $gate_pos $other_id]
      set result [trial [list $id $there $other_id $here]]
      if {[better $result $best_cost]} {
        set best_cost $result
        set best_move [list swap $other_id]
      }
    }
    if {$best_move eq {}} {
      continue
    }
    lassign $best_move how target
    set spare [dict get $gate_inst $id]
    if {$how eq "move"} {
      dict set free $kind [concat [lsearch -all -inline -not -exact [dict get $free $kind] $target] [list $spare]]
      dict set gate_inst $id $target
      settle [list $id [center $target]]
    } else {
      dict set gate_inst $id [dict get $gate_inst $target]
      dict set gate_inst $target $spare
      settle [list $id [center [dict get $gate_inst $id]] $target [center $spare]]
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
set cost_after [cost]
set used [lmap entry $used {expr {[dict exists $gate_inst [lindex $entry 1]] ? [continue] : $entry}}]
dict for {id spare} $gate_inst {
  lappend used [list [$spare getName] $id]
}
set spare_choice [format "spare choice: longest path %.0f um and wire length %.0f um after the nearest choice, %.0f um and %.0f um after %d passes of moves and swaps (a stage counted as %.0f um)" \
  {*}[lmap value [concat $cost_before $cost_after] {expr {$value / double($dbu)}}] $passes [expr {$stage_um / double($dbu)}]]
puts $spare_choice


# global routing of what stays, before any net changes
if {$route} {
  global_route -start_incremental
}

# wiring
set touched {}
set untouched {}
set patch_net {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
# a spare and its tie net are dont_touch until used; the tie nets get it back once the patch is wired
proc attach {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set ::untouched [$old getName] $old
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# nets that the gates and new flops drive
foreach gate $gates {
  lassign $gate id master
  set spare [dict get $gate_inst $id]
  foreach pair [lrange $gate 2 end] {
    lassign [split $pair =] pin key
    if {[[[$spare getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block b0_eco_$key]
      dict set patch_net $key $net
      attach [$spare findITerm $pin] $net
    }
  }
}
dict for {name spare} $flop_inst {
  set net [odb::dbNet_create $block "b0_eco_[string map {/ _ \[ _ \] _ $ _} $name]"]
  attach [$spare findITerm Q] $net
  dict for {key flop} $flop_outputs {
    if {$flop eq $name} {
      dict set patch_net $key $net
    }
  }
}

# a reset synchronizer's last stage reaches A0's registers only through the gates that bypass it in test mode
# and the reset's buffer tree; a cut on it reads that tree, so that a new flop's reset is held off in shift as
# every other flop's is (wired to the last stage itself, the spare flops of a first B0 trial on R6 were reset by
# the data shifting through that stage, and chains 2 and 7 broke in the scan-shift simulation); with test_mode
# low the tree carries the last stage's value
proc reset_tree_root {name} {
  if {![regexp {^(u_(core|apb)_reset)/stage2$} $name -> prefix]} {
    return NULL
  }
  set best NULL
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix/* [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [tree $net]] > $most} {
        set most [llength [tree $net]]
        set best $net
      }
    }
  }
  return $best
}

# a cut reads the nearest net of its A0 tree that has room
proc net_for {key point} {
  if {[dict exists $::patch_net $key]} {
    return [dict get $::patch_net $key]
  }
  if {[dict exists $::cuts $key]} {
    set name [dict get $::cuts $key]
    set root [reset_tree_root $name]
    if {$root ne "NULL"} {
      puts "cut $key: $name read from the reset tree of [$root getName]"
      return [nearest_member $root $point]
    }
    set net [nearest_member $::net_by_name($name) $point 1]
    if {$net ne "NULL"} {
      return $net
    }
    return [driver_copy $key $::net_by_name($name) $point]
  }
  fail "patch net $key has no driver"
}

# a cut whose net and buffer tree have no room for another load (B0 on R27's A0 hung a ninth load on u_search/_03530_,
# the output of an inverter) reads a copy of its driver, an inverter, in a spare inverter beside the patch, whose
# input joins the nearest member with room of the buffer tree that feeds the driver, unless an inverter of the patch
# already reads that tree; later reads of the cut take the copy while it has room. Any other driver keeps the old
# way, and the net is listed as over the fanout limit
set copy_net {}
set copies {}
proc driver_copy {key net point} {
  if {[dict exists $::copy_net $key] && [loads [dict get $::copy_net $key]] < 8} {
    return [dict get $::copy_net $key]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_inv_\d+$} [[[$driver getInst] getMaster] getName]]} {
    return [nearest_member $net $point]
  }
  set root [[[$driver getInst] findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set above [driver_of $root]
    if {$above eq "NULL" || ![regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[[$above getInst] getMaster] getName]]} {
      break
    }
    set root [[[$above getInst] findITerm A] getNet]
  }
  # an inverter of the patch itself that reads the same tree gives the same value, and takes no slot on the tree
  # (B0 on R27's A0: the reservation read u_search/_03530_, the inverse of state[4], whose tree had four slots for
  # five new loads, and the no-fit change inverts state[4] in a spare of its own)
  set best NULL
  set best_distance 1e18
  foreach gate $::gates {
    lassign $gate id master
    if {![regexp {^sg13g2_inv_\d+$} $master]} {
      continue
    }
    set input {}
    set output {}
    foreach pair [lrange $gate 2 end] {
      lassign [split $pair =] pin gate_key
      if {$pin eq "A"} {
        set input $gate_key
      } elseif {$pin eq "Y"} {
        set output $gate_key
      }
    }
    if {![dict exists $::cuts $input] || $::net_by_name([dict get $::cuts $input]) ne $root
        || ![dict exists $::patch_net $output] || [loads [dict get $::patch_net $output]] >= 8} {
      continue
    }
    set gap [distance [center [dict get $::gate_inst $id]] $point]
    if {$gap < $best_distance} {
      set best $id
      set best_distance $gap
      set best_net [dict get $::patch_net $output]
    }
  }
  if {$best ne "NULL"} {
    dict set ::copy_net $key $best_net
    lappend ::copies [list $key [plain_name [$driver getInst]] [[dict get $::gate_inst $best] getName] "the patch's own $best"]
    puts "cut $key: [string map {\\ ""} [$net getName]] has no room; read from [[dict get $::gate_inst $best] getName] ($best of the patch), which inverts the input of its driver [plain_name [$driver getInst]] as well"
    return $best_net
  }
  set spare [take_spare inv $point]
  set source [nearest_member $root [center $spare]]
  attach [$spare findITerm A] $source
  set copy [odb::dbNet_create [ord::get_db_block] b0_eco_copy_$key]
  attach [$spare findITerm Y] $copy
  dict set ::copy_net $key $copy
  lappend ::copies [list $key [plain_name [$driver getInst]] [$spare getName] [string map {\\ ""} [$source getName]]]
  lappend ::used [list [$spare getName] "copy_of_[plain_name [$driver getInst]]"]
  puts "cut $key: [string map {\\ ""} [$net getName]] has no room; read from [$spare getName], a copy of its driver [plain_name [$driver getInst]] on [string map {\\ ""} [$source getName]]"
  return $copy
}

# sinks that are buffers move first, with their subtrees, so that the other loads of the net they join can take a
# place in those subtrees (B0 on R8 hung the reservation's enable moves on u_search/state[4] before the buffer
# that joined it, and that net drove 10 loads)
proc attach_sink {sink} {
  lassign $sink name pin key
  set inst [expr {[dict exists $::flop_inst $name] ? [dict get $::flop_inst $name] : $::inst_by_name($name)}]
  attach [$inst findITerm $pin] [net_for $key [center $inst]]
}
set later_sinks {}
foreach sink $sinks {
  set name [lindex $sink 0]
  if {![dict exists $flop_inst $name]
      && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$inst_by_name($name) getMaster] getName]]} {
    attach_sink $sink
  } else {
    lappend later_sinks $sink
  }
}
foreach gate $gates {
  lassign $gate id master
  set spare [dict get $gate_inst $id]
  foreach pair [lrange $gate 2 end] {
    lassign [split $pair =] pin key
    if {[[[$spare getMaster] findMTerm $pin] getIoType] ne "OUTPUT"} {
      attach [$spare findITerm $pin] [net_for $key [center $spare]]
    }
  }
}
foreach sink $later_sinks {
  attach_sink $sink
}

# scan chains, from each scan_in through buffers to SCD pins
proc chain_from {net} {
  set order {}
  set seen {}
  while {$net ne "NULL"} {
    set next NULL
    foreach net_here [tree $net] {
      foreach iterm [$net_here getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && ![dict exists $seen [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    dict set seen [$next getName] 1
    lappend order $next
    set net [[$next findITerm Q] getNet]
  }
  return $order
}
set chain_of {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set chains($chain) [chain_from [$bterm getNet]]
    foreach inst $chains($chain) {
      dict set chain_of [$inst getName] $chain
    }
  }
}
set lengths [lmap chain [lsort -integer [array names chains]] {llength $chains($chain)}]
puts "scan chains before: $lengths"
foreach chain [array names chains] {
  set chain_clock($chain) [clock_port [[[lindex $chains($chain) 0] findITerm CLK] getNet]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach {name clock} $new_flops {
  set spare [dict get $flop_inst $name]
  set point [center $spare]

  # clock pin off its tie net onto the chosen leaf
  lassign [dict get $flop_leaf $name] leaf sinks_before leaf_distance own_leaf
  if {!$own_leaf} {
    attach [$spare findITerm CLK] $leaf
  }
  puts [format "%s: %s at (%.2f, %.2f), clock leaf %s behind %s (%d sinks before, %d after, driver %.1f um off)" \
    $name [$spare getName] {*}[lmap value $point {expr {$value / double($dbu)}}] [$leaf getName] \
    [dict get $flop_branch $name] $sinks_before [loads $leaf] [expr {$leaf_distance / double($dbu)}]]

  # spliced ahead of the nearest flop of a chain of its clock that stays within 5% of that clock's shortest
  set target NULL
  set best_distance 1e18
  set own [lmap chain [array names chains] {expr {$chain_clock($chain) eq $clock ? [llength $chains($chain)] : [continue]}}]
  if {$own eq {}} {
    fail "no scan chain is clocked from $clock"
  }
  set shortest [tcl::mathfunc::min {*}$own]
  foreach inst [$block getInsts] {
    if {![dict exists $chain_of [$inst getName]]} {
      continue
    }
    set chain [dict get $chain_of [$inst getName]]
    if {$chain_clock($chain) ne $clock} {
      continue
    }
    if {[llength $chains($chain)] + 1 > 1.05 * $shortest && [llength $chains($chain)] > $shortest} {
      continue
    }
    set gap [distance [center $inst] $point]
    if {$gap < $best_distance} {
      set target $inst
      set best_distance $gap
    }
  }
  if {$target eq "NULL"} {
    fail "no scan chain of $clock can take $name"
  }
  set chain [dict get $chain_of [$target getName]]
  attach [$spare findITerm SCD] [[$target findITerm SCD] getNet]
  attach [$target findITerm SCD] [[$spare findITerm Q] getNet]
  attach [$spare findITerm SCE] [nearest_member $scan_enable $point]
  set chains($chain) [linsert $chains($chain) [lsearch $chains($chain) $target] $spare]
  set lengths [lmap index [lsort -integer [array names chains]] {llength $chains($index)}]
  puts "  scan chain $chain ahead of [$target getName]"
}
puts "scan chains after: $lengths"
# the chains of one clock are balanced within 5%; pclk has a chain of its own
set balance {}
foreach clock [lsort -unique [lmap chain [array names chains] {set chain_clock($chain)}]] {
  set own [lmap chain [array names chains] {expr {$chain_clock($chain) eq $clock ? [llength $chains($chain)] : [continue]}}]
  lappend balance [list $clock [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}

# nothing added, removed or moved
set after [places]
set moved 0
dict for {name entry} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
    puts "moved or removed: $name"
    incr moved
  }
}
if {$moved > 0 || [dict size $after] != [dict size $before]} {
  fail "$moved instances moved or removed, [expr {[dict size $after] - [dict size $before]}] added"
}
puts "instances unchanged: [dict size $after]"

dict for {name net} $untouched {
  $net setDoNotTouch 1
}

# the edited netlist against B0
set file [open $out/new_flops.txt w]
dict for {name spare} $flop_inst {
  puts $file "$name [$spare getName]"
}
close $file
write_verilog -remove_cells $::env(FILL_CELLS) $out/edited.v
if {[catch {exec python3 $root/eco/b0_patch.py --check $out/edited.v --flops $out/new_flops.txt --a0 $out/a0.v \
      --b0 $::env(B0_FLAT) --liberty {*}$liberty --work $out/check >@ stdout 2>@ stderr}]} {
  fail "the edited netlist is not B0"
}

# routing of the touched nets
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set antenna_left {}
set antenna_lifted {}
if {$route} {
  global_route -end_incremental
  set route_args [list -output_drc $out/reports/route_drc.rpt -droute_end_iter $::env(B0_ROUTE_ITERATIONS) -verbose 1]
  detailed_route {*}$route_args
  # a metal-only respin adds no diode: nets over the antenna ratio are routed again with their long runs lifted
  # (R15's B0 left 2 nets, ratios 246.4 on Metal2 and 299.6 on Metal3; trial R20 lifted both, to 0)
  set antenna_left [antenna_lift_rounds $::env(B0_ANTENNA_ROUNDS) $out/reports/antenna_lift $route_args antenna_lifted]
}
check_supplies

set report [open $out/reports/b0_eco.txt w]
puts $report $spare_choice
foreach change {reserve no_fit} {
  set kinds {}
  foreach gate $gates {
    if {[string match "${change}_*" [lindex $gate 0]]} {
      dict incr kinds [lindex $gate 1]
    }
  }
  puts $report "$change gates [tcl::mathop::+ 0 {*}[dict values $kinds]]: $kinds"
}
puts $report "driver copies [llength $copies][expr {[llength $copies] ? ":" : ""}]"
foreach entry $copies {
  lassign $entry key driver spare source
  if {[string match "the patch*" $source]} {
    puts $report "  $key: read from $spare, $source, in place of a copy of $driver"
  } else {
    puts $report "  $key: $spare copies $driver, input on $source"
  }
}
foreach change {reserve no_fit} {
  set count [llength [lsearch -all -index 0 -glob $copies "${change}_*"]]
  set total [expr {$count + [llength [lsearch -all -index 0 -glob $gates "${change}_*"]]}]
  if {$total > $max_gates} {
    fail "$change takes $total spare gates with its driver copies, over $max_gates"
  }
}
puts $report "new flops [dict size $new_flops]"
puts $report "spare flop clocks"
puts $report [format "  %-20s %-40s %-28s %-6s %s" spare leaf branch before distance]
dict for {name spare} $flop_inst {
  lassign [dict get $flop_leaf $name] leaf sinks_before leaf_distance own_leaf
  puts $report [format "  %-20s %-40s %-28s %-6d %.1f um%s" [$spare getName] [string map {\\ ""} [$leaf getName]] \
    [dict get $flop_branch $name] $sinks_before [expr {$leaf_distance / double($dbu)}] [expr {$own_leaf ? ", on it since placement" : ""}]]
}
puts $report "spares used"
foreach entry $used {
  lassign $entry name role
  set inst $inst_by_name($name)
  puts $report [format "  %-26s %-16s %-48s (%.2f, %.2f)" $name [[$inst getMaster] getName] $role \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
puts $report "nets [expr {$route ? {rerouted} : {to reroute}}] [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
puts $report "antenna: [llength $antenna_lifted] nets routed again with lifted guides[expr {[llength $antenna_lifted] ? ": [lsort $antenna_lifted]" : ""}]"
puts $report "antenna: [dict size $antenna_left] nets over the ratio at the end[expr {$route ? " (at most $::env(B0_ANTENNA_ROUNDS) rounds)" : ", nothing routed"}][expr {[dict size $antenna_left] ? ": $antenna_left" : ""}]"
puts $report "scan chains $lengths"
puts $report "nets over the fanout limit of 8: [expr {[dict size $over_fanout] ? [dict keys $over_fanout] : {none}}]"
close $report
foreach entry $balance {
  lassign $entry clock shortest longest
  if {$longest > (1 + $::env(B0_CHAIN_BALANCE)) * $shortest} {
    fail "scan chains of $clock hold $shortest to $longest flops, more than [expr {100 * $::env(B0_CHAIN_BALANCE)}]% apart"
  }
}

# without routing, the edited database and netlist stop here
if {!$route} {
  write_db $out/edited.odb
  puts "B0_ROUTE=0: edited database and netlist in $out, nothing routed"
  exit
}

write_db $out/final.odb
# extraction reads the routed database under the flow's name for it
file copy -force $out/final.odb $out/route.odb
file mkdir $::env(B0_RESULTS)
write_def $::env(B0_RESULTS)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v
