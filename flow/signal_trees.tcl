# repair_design buffered the scan enable and the resets as long chains of sg13g2_buf_1, with slews of 1 to 3.4 ns
# at their sinks, so these nets get balanced trees by location ahead of it, held with dont_touch

# largest slow-corner load in pF for about 0.25 ns of output slew, read from the cells' Liberty tables
set tree_buffers {
  sg13g2_buf_2 0.075
  sg13g2_buf_4 0.15
  sg13g2_buf_8 0.3
  sg13g2_buf_16 0.6
}
set tree_fanout 8

# signal wire capacitance of the platform in pF per um, and the share of a star's length that a Steiner tree of
# up to eight pins takes
set tree_wire_cap 1.73e-4
set tree_steiner 0.7

proc tree_pin_cap {iterm} {
  global tree_pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists tree_pin_caps($key)]} {
    set tree_pin_caps($key) 0.0
    foreach pin [get_lib_pins */$key] {
      set tree_pin_caps($key) [expr {max($tree_pin_caps($key), [get_property $pin capacitance])}]
    }
  }
  return $tree_pin_caps($key)
}

proc tree_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# load of a driver at x y on nodes {iterm x y cap}
proc tree_load {x y nodes} {
  global tree_wire_cap tree_steiner
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  set cap 0.0
  foreach node $nodes {
    lassign $node iterm node_x node_y node_cap
    incr length [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set cap [expr {$cap + $node_cap}]
  }
  return [expr {$cap + $tree_steiner * $length / double($dbu) * $tree_wire_cap}]
}

proc tree_buffer_for {load} {
  global tree_buffers
  foreach {cell limit} $tree_buffers {
    if {$load <= $limit} {
      return $cell
    }
  }
  puts "WARNING: tree load of [format %.3f $load] pF is more than $cell drives within the slew target"
  return $cell
}

# a spot for a new buffer near x y, on the row grid and clear of the macros and their halos (detailed placement
# legalizes it later)
proc tree_spot {x y width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - $width && $x < $x1 && $y >= $y0 - $row_height && $y < $y1} {
        set moves [list x [expr {$x0 - $width - $x}] x [expr {$x1 - $x}] y [expr {$y0 - $row_height - $y}] y [expr {$y1 - $y}]]
        set axis x
        set shortest 1e12
        foreach {side move} $moves {
          if {abs($move) < abs($shortest)} {
            set axis $side
            set shortest $move
          }
        }
        set $axis [expr {[set $axis] + $shortest}]
      }
    }
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  return [list $x $y]
}

# new buffer at x y that drives nodes, returning the node of its input
# a buffer given a group joins it, and any other joins the region it lands in
proc tree_buffer {name x y nodes {group NULL}} {
  global tree_nets
  set block [ord::get_db_block]
  set cell [tree_buffer_for [tree_load $x $y $nodes]]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[tree_spot $x $y [$master getWidth]]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach node $nodes {
    [lindex $node 0] connect $net
  }
  lappend tree_nets $net
  set input [$inst findITerm A]
  return [list $input {*}[tree_pin_point $input] [tree_pin_cap $input]]
}

# clusters of at most tree_fanout nodes, cut in halves across the longer side at a multiple of tree_fanout, so
# that all clusters but one are full
proc tree_groups {nodes} {
  global tree_fanout
  set count [llength $nodes]
  if {$count <= $tree_fanout} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set half [expr {(($count + $tree_fanout - 1) / $tree_fanout) / 2 * $tree_fanout}]
  return [list {*}[tree_groups [lrange $sorted 0 $half-1]] {*}[tree_groups [lrange $sorted $half end]]]
}

proc tree_centre {nodes} {
  set x 0
  set y 0
  foreach node $nodes {
    incr x [lindex $node 1]
    incr y [lindex $node 2]
  }
  return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# balanced buffer tree over the loads of a net below its driver, in which every sink sees the same number of buffers
proc build_signal_tree {net name} {
  global tree_buffers tree_fanout tree_nets
  set block [ord::get_db_block]
  set before [inst_names]
  find_macro_boxes
  set tree_nets {}

  set driver NULL
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend nodes [list $iterm {*}[tree_pin_point $iterm] [tree_pin_cap $iterm]]
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    fail "$name: net [$net getName] has no cell driver"
  }
  set sinks [llength $nodes]
  foreach node $nodes {
    [lindex $node 0] disconnect
  }
  lassign [tree_pin_point $driver] root_x root_y
  set root [$driver getInst]

  # leaves
  # a leaf buffer takes sinks of one region only and joins that region, because sinks of no region that global
  # placement left inside one are moved out by the legalizer, and a leaf that mixed them with the region's own
  # sinks had its buffer legalized up to a millimetre from them
  set level 0
  if {[llength $nodes] > $tree_fanout} {
    incr level
    set parts {}
    foreach node $nodes {
      dict lappend parts [[[lindex $node 0] getInst] getGroup] $node
    }
    set index 0
    set next {}
    dict for {group part} $parts {
      foreach leaf [tree_groups $part] {
        lappend next [tree_buffer ${name}_tree_${level}_[incr index] {*}[tree_centre $leaf] $leaf $group]
      }
    }
    set nodes $next
  }

  # levels above the leaves
  while {[llength $nodes] > $tree_fanout} {
    incr level
    set index 0
    set next {}
    foreach cluster [tree_groups $nodes] {
      lappend next [tree_buffer ${name}_tree_${level}_[incr index] {*}[tree_centre $cluster] $cluster]
    }
    set nodes $next
  }

  # top of the tree
  # a port buffer takes the last nodes itself if it drives them within the slew target. Otherwise they get one
  # buffer at their centre, and if that is still too far, the port buffer is swapped for a larger one. Any other
  # driver (the bypass gate of a reset) gets a buffer beside it
  set limit 0.0
  set root_cell [[$root getMaster] getName]
  if {[dict exists $tree_buffers $root_cell]} {
    set limit [dict get $tree_buffers $root_cell]
  }
  set load [tree_load $root_x $root_y $nodes]
  if {$load > $limit && [llength $nodes] > 1} {
    incr level
    set nodes [list [tree_buffer ${name}_tree_${level}_1 {*}[tree_centre $nodes] $nodes]]
    set load [tree_load $root_x $root_y $nodes]
  }
  if {$load > $limit && [dict exists $tree_buffers $root_cell]} {
    set cell [tree_buffer_for $load]
    if {[lsearch [dict keys $tree_buffers] $cell] > [lsearch [dict keys $tree_buffers] $root_cell]} {
      $root swapMaster [[ord::get_db] findMaster $cell]
      puts "$name: root [plain_name $root] resized from $root_cell to $cell"
      set limit [dict get $tree_buffers $cell]
    }
  }
  if {$load > $limit} {
    incr level
    set nodes [list [tree_buffer ${name}_tree_root $root_x $root_y $nodes]]
  }
  foreach node $nodes {
    [lindex $node 0] connect $net
  }
  lappend tree_nets $net

  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 1
  }
  global_connect
  join_regions $before

  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict incr cells [[$inst getMaster] getName]
    }
  }
  set counts [lmap {cell count} [lsort -dictionary -stride 2 $cells] {list $count $cell}]
  puts "$name: $sinks sinks below [plain_name $root], $level levels[join [linsert $counts 0 {}] {, }]"
}

# the net that a port's buffer drives
proc port_tree_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    fail "port $port has no buffer of its own"
  }
  return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# loads of a net outside an instance group, counted through buffers
proc loads_outside {net prefix} {
  set count 0
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [string match $prefix/* [plain_name $inst]]} {
      continue
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr count [loads_outside [[$inst findITerm X] getNet] $prefix]
    } else {
      incr count
    }
  }
  return $count
}

# the net that leaves an instance group (a synchronizer's bypass gate) with the most loads outside it
proc leaving_tree_net {prefix} {
  set best NULL
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix/* [plain_name $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set outside [loads_outside $net $prefix]
      if {$outside > $most} {
        set most $outside
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    fail "no net leaves $prefix"
  }
  return $best
}

# antenna repair connects diodes to the tree nets, which a dont_touch net refuses (ODB-0373), so each tree is
# released from its root net down ahead of it
proc release_signal_tree {net} {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *_tree_* [$inst getName]]} {
      release_signal_tree [[$inst findITerm X] getNet]
    }
  }
}
