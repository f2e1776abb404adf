source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] electrical.tcl]

read_db $build/place.odb
read_timing_views
read_constraints $::env(SDC_FILE)
set_corner_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# setup repair at the slow corner, ideal clocks
set block [ord::get_db_block]

# repair, then legalise inside the regions; a second round takes back what legalisation cost
proc repair_round {} {
  set before [inst_names]
  estimate_parasitics -placement
  repair_electrical
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10 -setup_margin 0.05
  global_connect

  join_regions $before
  legalize
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
}

repair_round
repair_round

sta::redirect_string_begin
set code [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$code} {
  fail "check_placement: $message"
}
write_db $build/placed.odb

# reports
estimate_parasitics -placement
check_unconstrained
sta::redirect_string_begin
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {fanout}
set text [sta::redirect_string_end]
set report [open $reports/repair.txt w]
puts $report $text
close $report
report_checks -path_delay max -group_path_count 20000 -format end -endpoint_path_count 1 > $reports/repair_endpoints.txt
puts $text
