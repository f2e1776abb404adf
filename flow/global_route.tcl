source [file join [file dirname [info script]] common.tcl]

read_db $build/cts.odb
read_timing_with_tree

route_globally $reports/congestion.rpt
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

# repair with global-route parasitics
# with overflow left, detoured wires make the global-route timing meaningless, so repair can be switched off
# the margins keep the electrical limits as far inside as the ECO wants them at the end (flow/route.mk)
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  set before [inst_names]
  repair_design -slew_margin $::env(GLOBAL_ROUTE_MARGIN) -cap_margin $::env(GLOBAL_ROUTE_MARGIN)
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN)
  repair_hold

  # timing repair can take buffers out, so the fanout and slew limits are repaired once more
  repair_design -slew_margin $::env(GLOBAL_ROUTE_MARGIN) -cap_margin $::env(GLOBAL_ROUTE_MARGIN)
  global_connect
  join_regions $before
  legalize
  check_placement

  # the whole design is routed again on the legal placement; an incremental route opened around the legalizer
  # legalized 282 cells again inside their regions and stopped on 97 of them (DPL-0036), and one opened ahead of
  # the repair had not ended the first repair_design after 8 minutes
  route_globally $reports/congestion_repair.rpt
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
