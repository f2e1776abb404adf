source [file join [file dirname [info script]] common.tcl]

# hold repair in shift, in a session of its own after each optimizing stage
set stage $::env(SHIFT_STAGE)
read_db $build/$stage.odb
read_timing_with_tree $::env(SHIFT_SDC_FILE)
set estimate [expr {$stage eq "global_route" ? "-global_routing" : "-placement"}]
estimate_parasitics $estimate
set block [ord::get_db_block]

set hold [sta::worst_slack_cmd min]
puts [format "shift, %s: hold %.3f ns before repair" $stage [expr {$hold * 1e9}]]

set before [inst_names]
if {$hold * 1e9 < $::env(HOLD_SLACK_MARGIN)} {
  repair_shift_hold shift_hold_$stage [list estimate_parasitics $estimate]
}
set added [expr {[dict size [inst_names]] - [dict size $before]}]
puts "shift, $stage: $added hold cells"
if {$added > 0} {
  check_scan_branch $before
  join_regions $before
  legalize
  check_placement
  if {$stage eq "global_route"} {
    route_globally $reports/congestion_shift.rpt
  }
  estimate_parasitics $estimate
}
write_db $build/$stage.odb
report_mode $stage shift
