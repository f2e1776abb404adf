source [file join [file dirname [info script]] common.tcl]

read_db $build/global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# plain fill before routing; decap cells break the kit's rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the flow routes to the end; a trial may stop after a number of iterations to read a routed database early
set end_iteration {}
if {$::env(DETAIL_ROUTE_END_ITER) > 0} {
  set end_iteration [list -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)]
}

detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -save_guide_updates -verbose 1 {*}$end_iteration

# antennas
# diodes go in on the routed database and only their nets are routed again; at global route the incremental
# route that follows them had not ended after 35 minutes in R3, with overflow left
if {$::env(ANTENNA_REPAIR)} {
  remove_fillers
  without_regions {
    repair_antennas -iterations 5 -ratio_margin 30
  }
  # the diodes' legalization can push a neighbour out of its region (R8: 2 cells), which then joins the region
  # that holds it
  legalize
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -save_guide_updates -verbose 1 {*}$end_iteration
}
write_db $build/route.odb

check_antennas -report_file $reports/antenna.txt
