source [file join [file dirname [info script]] common.tcl]

read_db $build/placed.odb
read_timing_views
read_constraints $::env(SDC_FILE)
set_corner_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# the SRAM clock pins leave the clk net while the register tree is built, and are hung on an earlier level of it
# afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend macro_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# register tree
# clusters of at most seven sinks leave every leaf room for one spare flop under Liberty's fanout limit of eight
set before [inst_names]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -balance_levels -apply_ndr none \
  -obstruction_aware -repair_clock_nets -dont_use_dummy_load
set tree_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend tree_cells $inst
  }
}

# root buffers at their ports
# the tree builder puts a root buffer amid its sinks, so the chip's driver at the port would carry the long wire
# to it; the buffer moves next to the port and drives that wire itself
set core [$block getCoreArea]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]]} {
      $inst setLocation [$core xMin] [expr {max([$core yMin], [$pin yMin])}]
      puts "root buffer [$inst getName] moved to $port"
    }
  }
}
# flops clocked from afar, spare or not, get a leaf beside them
source [file join [file dirname [info script]] spare_leaves.tcl]
lappend tree_cells {*}[far_leaf_buffers]

# spare flops on the tree, those where no logic stands
set spares_on_tree 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]] && ![string match spare_*_low [[[$inst findITerm CLK] getNet] getName]]} {
    incr spares_on_tree
  }
}
puts "spare flops on the tree: $spares_on_tree"

# tree nets over the fanout limit
# on config_status_clk (65 sinks behind its gate) the tree builder gave the root buffer sixteen leaf buffers
# (run R27), over Liberty's limit of eight; the loads of such a net are shared out, nearest first along x, onto
# buffers of the driver's cell beside them
set split 0
foreach inst $tree_cells {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set before_split [inst_names]
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_cell [[$inst getMaster] getName] -buffer_name clksplit_$split -net_name clknet_split_$split \
      -location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
    foreach new [$block getInsts] {
      if {![dict exists $before_split [$new getName]]} {
        lappend tree_cells $new
        [[$new findITerm X] getNet] setSigType CLOCK
      }
    }
    incr split
  }
  puts "fanout split: [$net getName], [llength $loads] loads onto $groups buffers"
}

join_regions $before
legalize

# the macro clock pins stay open in the tree database; the next stage hangs them on the tree
set file [open $build/cts_tree.macros w]
foreach entry $macro_clocks {
  puts $file [list [[lindex $entry 0] getName] [lindex $entry 1]]
}
close $file
set file [open $build/cts_tree.cells w]
foreach inst $tree_cells {
  puts $file [$inst getName]
}
close $file
write_db $build/cts_tree.odb
