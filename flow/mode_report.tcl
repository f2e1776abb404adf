source [file join [file dirname [info script]] common.tcl]

# worst setup and hold of one mode on a stage's database
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set database [dict get {repair placed cts cts global_route global_route eco eco} $stage]
read_db $build/$database.odb
if {$stage eq "repair"} {
  read_timing_views
  read_constraints $::env([expr {$mode eq "func" ? "SDC_FILE" : "SHIFT_SDC_FILE"}])
  set_corner_rc
} else {
  read_timing_with_tree $::env([expr {$mode eq "func" ? "SDC_FILE" : "SHIFT_SDC_FILE"}])
}
switch $stage {
  repair - cts {estimate_parasitics -placement}
  global_route {estimate_parasitics -global_routing}
  eco {
    read_spef -corner slow $build/route_slow.spef
    read_spef -corner fast $build/route_fast.spef
  }
}
report_mode $stage $mode
