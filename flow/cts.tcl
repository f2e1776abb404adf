source [file join [file dirname [info script]] common.tcl]

read_db $build/placed.odb
read_timing_views
read_constraints $::env(SDC_FILE)
time_scan_paths
source $::env(PLATFORM_DIR)/setRC.tcl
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
