source [file join [file dirname [info script]] common.tcl]

read_db $build/cts.odb
read_timing_with_tree

# capacity
# Metal2 carries the cells' pin access and is kept the least crowded, which shortens detailed routing most
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)

# overflow left after the extra iterations stays in the congestion report, so that a pass with overflow still
# reaches detailed routing and sign-off
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose
write_db $build/global_route_raw.odb

# timing at global route
estimate_parasitics -global_routing
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set text [sta::redirect_string_end]
puts "before repair\n$text"

# the test and reset trees were kept from electrical repair until routing; repair and antenna diodes may touch
# them from here on; the spare clusters' tie nets stay dont_touch until an ECO uses them (R6's final database
# had all 318 released, which scripts/check_spares.tcl reads as a fault)
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# repair with global-route parasitics; the legalizer's moves are routed again incrementally
# with overflow left, detoured wires make the global-route timing meaningless, so repair can be switched off
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  set before [inst_names]
  repair_design
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin 0.0
  repair_hold

  # timing repair can take buffers out, so the fanout and slew limits are repaired once more
  repair_design
  global_connect
  join_regions $before
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  check_placement
  estimate_parasitics -global_routing
}

write_db $build/global_route.odb

# reports
sta::redirect_string_begin
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {fanout}
report_checks -path_delay min -group_path_count 1 -digits 3
set text [sta::redirect_string_end]
set report [open $reports/global_route.txt w]
puts $report $text
close $report
puts $text
