read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 150 um window at the centre of the east region
set east [lindex [lmap region [$block getRegions] {expr {[$region getName] eq "east" ? $region : [continue]}}] 0]
if {$east eq ""} {
  puts "ERROR: no east region in $::env(CHECK_SOURCE)"
  exit 1
}
set box [lindex [$east getBoundaries] 0]
set x0 [expr {([$box xMin] + [$box xMax]) / 2 - 75 * $dbu}]
set y0 [expr {([$box yMin] + [$box yMax]) / 2 - 75 * $dbu}]
set x1 [expr {$x0 + 150 * $dbu}]
set y1 [expr {$y0 + 150 * $dbu}]

# cluster origins
foreach inst [$block getInsts] {
  if {[regexp {^(spare_(?:clk|pclk)_\d+)_\w+$} [$inst getName] -> cluster]} {
    lappend cells($cluster) $inst
    set box [$inst getBBox]
    if {![info exists origin($cluster)]} {
      set origin($cluster) [list [$box xMin] [$box yMin]]
    }
    lassign $origin($cluster) x y
    set origin($cluster) [list [expr {min($x, [$box xMin])}] [expr {min($y, [$box yMin])}]]
  }
}

# dont_touch cells and nets cannot be destroyed, so the flag is cleared first
set removed 0
foreach cluster [array names cells] {
  lassign $origin($cluster) x y
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    continue
  }
  set nets {}
  foreach inst $cells($cluster) {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
        $net setDoNotTouch 0
      }
    }
  }
  foreach inst $cells($cluster) {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr removed
}
puts [format "removed %d spare clusters with their origin in (%.2f, %.2f) to (%.2f, %.2f) um" $removed \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
if {$removed == 0} {
  puts "ERROR: no spare cluster in the window"
  exit 1
}
write_db $::env(CHECK_DB)
