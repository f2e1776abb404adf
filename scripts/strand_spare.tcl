# a broken copy for the spare check's twin: the first tied clk spare flop moved where no clocked flop and no driver
# of a flop's clock net lies within 100 um
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set flop NULL
foreach inst [$block getInsts] {
  if {[regexp {^spare_clk_(\d+)_flop$} [$inst getName] -> index] && [[$inst findITerm CLK] getNet] ne "NULL"
      && [string match spare_*_low [[[$inst findITerm CLK] getNet] getName]]
      && ($flop eq "NULL" || $index < $first)} {
    set flop $inst
    set first $index
  }
}
if {$flop eq "NULL"} {
  puts "ERROR: no tied clk spare flop in $::env(CHECK_SOURCE)"
  exit 1
}

# occupied 10 um cells: clocked flops and the drivers of their clock nets
set cell [expr {10 * $dbu}]
set columns [expr {[$core dx] / $cell + 1}]
set rows [expr {[$core dy] / $cell + 1}]
set occupied {}
proc mark {inst} {
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$::core xMin]) / $::cell}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$::core yMin]) / $::cell}]
  dict set ::occupied [list [expr {max(0, $column)}] [expr {max(0, $row)}]] 1
}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match spare_*_low [[$clock getNet] getName]]} {
    continue
  }
  mark $inst
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      mark [$iterm getInst]
    }
  }
}

# a cell whose square of 12 cells either side is empty: every marked centre is then over 100 um away in x or y
set reach 12
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set count($column,$row) [expr {[dict exists $occupied [list $column $row]] ? 1 : 0}]
    if {$column > 0} {
      incr count($column,$row) $count([expr {$column - 1}],$row)
    }
    if {$row > 0} {
      incr count($column,$row) $count($column,[expr {$row - 1}])
    }
    if {$column > 0 && $row > 0} {
      incr count($column,$row) -$count([expr {$column - 1}],[expr {$row - 1}])
    }
  }
}
proc sum {column0 row0 column1 row1} {
  set total $::count($column1,$row1)
  if {$column0 > 0} {
    incr total -$::count([expr {$column0 - 1}],$row1)
  }
  if {$row0 > 0} {
    incr total -$::count($column1,[expr {$row0 - 1}])
  }
  if {$column0 > 0 && $row0 > 0} {
    incr total $::count([expr {$column0 - 1}],[expr {$row0 - 1}])
  }
  return $total
}
set target {}
for {set column $reach} {$column < $columns - $reach && $target eq {}} {incr column} {
  for {set row $reach} {$row < $rows - $reach} {incr row} {
    if {[sum [expr {$column - $reach}] [expr {$row - $reach}] [expr {$column + $reach}] [expr {$row + $reach}]] == 0} {
      set target [list $column $row]
      break
    }
  }
}
if {$target eq {}} {
  puts "ERROR: no place in $::env(CHECK_SOURCE) lies over 100 um from every clocked flop"
  exit 1
}
lassign $target column row
set x [expr {[$core xMin] + $column * $cell}]
set y [expr {[$core yMin] + $row * $cell}]
# a FIRM cell refuses to move
set status [$flop getPlacementStatus]
$flop setPlacementStatus PLACED
$flop setLocation $x $y
$flop setPlacementStatus $status
puts [format "%s moved to (%.2f, %.2f) um" [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
write_db $::env(CHECK_DB)
exit 0
