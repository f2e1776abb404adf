read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]

switch $::env(BREAK) {
  orientation {
    # R270 has the footprint of R90, so only the pin edge of bank 0 turns away from channel 0
    set bank [$block findInst {u_coef_store/g_bank\[0\].u_sram/u_macro}]
    set location [$bank getLocation]
    $bank setPlacementStatus PLACED
    $bank setOrient R270
    $bank setLocation {*}$location
    $bank setPlacementStatus FIRM
  }

  table_edge {
    # MX has the footprint of R0, so only the pin edge of table 1 turns north
    set table [$block findInst {u_count_store/g_table\[1\].u_table/u_macro}]
    set location [$table getLocation]
    $table setPlacementStatus PLACED
    $table setOrient MX
    $table setLocation {*}$location
    $table setPlacementStatus FIRM
  }

  pin_side {
    set bterm [$block findBTerm apb_sel]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set width [$box getDY]
    set depth [$box getDX]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin

    # south edge on the first vertical track inside the core
    set layer [[ord::get_db_tech] findLayer Metal2]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set x [lindex $tracks [expr {[lsearch -bisect -integer $tracks [expr {[$core xMin] - 1}]] + 1}]]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] $depth
    $bpin setPlacementStatus $status
    puts "apb_sel moved to ([expr {$x / double([$block getDbUnitsPerMicron])}], 0) um on Metal2"
  }

  density {
    # region boxes cannot be edited, so the input region is rebuilt with two thirds of its height
    # and keeps its cells, which raises its density by half
    set region [$block findRegion input]
    set groups [$region getGroups]
    set type [$region getRegionType]
    set box [lindex [$region getBoundaries] 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block input]
    $region setRegionType $type
    odb::dbBox_create $region $x0 $y0 $x1 [expr {$y0 + ($y1 - $y0) * 2 / 3}]
    foreach group $groups {
      $region addGroup $group
    }
  }

  utilization {
    # die and core grow east by a quarter of the core width with no cells added, and the pins stay on
    # the north and west edges
    set grow [expr {[$core dx] / 4}]
    set die [$block getDieArea]
    $die set_xhi [expr {[$die xMax] + $grow}]
    $block setDieArea $die
    $core set_xhi [expr {[$core xMax] + $grow}]
    $block setCoreArea $core
  }

  halo {
    set halo [[$block findInst {u_count_store/g_table\[1\].u_table/u_macro}] getHalo]
    if {$halo eq "NULL"} {
      puts "ERROR: table 1 has no halo to remove"
      exit 1
    }
    odb::dbBox_destroy $halo
  }

  scan {
    # swapMaster refuses a master with fewer pins, so the flop is rebuilt in place under its own name
    # and its SCD and SCE connections are dropped
    set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
    set flop NULL
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set flop $inst
        break
      }
    }
    if {$flop eq "NULL"} {
      puts "ERROR: no sg13g2_sdfrbpq_1 to replace"
      exit 1
    }
    # the scan-enable tree keeps its nets from repair; the copy takes that off to rebuild the flop
    foreach iterm [$flop getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    set name [$flop getName]
    set module [$flop getModule]
    set group [$flop getGroup]
    set location [$flop getLocation]
    set orient [$flop getOrient]
    set status [$flop getPlacementStatus]
    set nets {}
    foreach iterm [$flop getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] ne "NULL" && [$master findMTerm $pin] ne "NULL"} {
        lappend nets $pin [$iterm getNet]
      }
    }
    odb::dbInst_destroy $flop

    set flop [odb::dbInst_create $block $master $name 0 $module]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    puts "[$flop getName] is now [$master getName]"
  }

  default {
    puts "ERROR: BREAK must be one of orientation pin_side density utilization halo scan, not $::env(BREAK)"
    exit 1
  }
}

write_db $::env(CHECK_DB)
