source [file join [file dirname [info script]] common.tcl]

read_db $build/eco.odb
set block [ord::get_db_block]

# router markers left after detailed routing
set markers 0
set file [open $reports/route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $file

sta::redirect_string_begin
check_antennas -report_file $reports/final_antenna.txt
set text [sta::redirect_string_end]
puts -nonewline $text
regexp {Found (\d+) net violations} $text -> antenna_nets
if {![info exists antenna_nets]} {
  regexp {Net violations:\s*(\d+)} $text -> antenna_nets
}
check_supplies

write_db $build/final.odb
file mkdir $::env(ORFS_RESULTS)
write_def $::env(ORFS_RESULTS)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v

set report [open $reports/final.txt w]
puts $report "router markers $markers"
puts $report "antenna nets [expr {[info exists antenna_nets] ? $antenna_nets : {not parsed}}]"
close $report
puts "router markers $markers"
