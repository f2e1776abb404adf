# the outline that RTL freeze fixes: the routed standard-cell area at the specification's 53% of the core less
# the macros, on a core of 1.3 to 1 with the long edge north, snapped to the site and row grid
set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/xs_coder/final.odb"}]
if {![file readable $database]} {
  puts "FAIL database $database cannot be read"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.53
set aspect 1.3
set site_width 0.48
set row_height 3.78
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_width [expr {ceil(sqrt($aspect * $core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * 21 * $site_width}]
set die_height [expr {$core_height + 2 * 3 * $row_height}]

set core [$block getCoreArea]
set now [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "standard cells %.0f um2 (no fill), macros %.0f um2" $cell_area $macro_area]
puts [format "utilization now %.1f%% of %.0f um2 of core less macros" [expr {100 * $cell_area / ($now - $macro_area)}] [expr {$now - $macro_area}]]
puts [format "frozen core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um (%.0f um2)" $core_width $core_height \
  [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "utilization on the frozen core %.1f%%" [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
