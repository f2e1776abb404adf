read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the two pins trade places, so both stay on the north edge and only their order changes
set pins {coef_data[0] coef_data[63]}
set shapes {}
foreach name $pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    puts "ERROR: $name is not a port with one pin"
    exit 1
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  odb::dbBPin_destroy $bpin
}
foreach name [lreverse $pins] shape $shapes {
  lassign $shape layer x0 y0 x1 y1 status
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
  puts "$name moved to ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) um"
}
write_db $::env(CHECK_DB)
