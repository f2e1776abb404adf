set root [file normalize [file join [file dirname [info script]] ..]]

# flow settings
set settings [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/config.mk"}]
set file [open $settings]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(?:override\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $file

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/xs_coder/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc failed {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc area {width height} {
  return [expr {$width * double($height) / $::dbu / $::dbu}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# utilization
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area [$master getWidth] [$master getHeight]]}]
  } elseif {![$master isFiller] && [$inst isPlaced]} {
    set cell_area [expr {$cell_area + [area [$master getWidth] [$master getHeight]]}]
  }
}
set utilization [expr {100 * $cell_area / ([area [$core dx] [$core dy]] - $macro_area)}]

# before the clock tree the target is lower by the growth that the tree and its repairs bring
set target $setting(UTILIZATION_TARGET)
set tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set tree 1
  }
}
if {!$tree} {
  set target [format %.1f [expr {$target / $setting(LATER_GROWTH)}]]
}
puts [format "utilization %.1f%% (target %s +- %s)" $utilization $target $setting(UTILIZATION_TOLERANCE)]
if {abs($utilization - $target) > $setting(UTILIZATION_TOLERANCE)} {
  failed [format "utilization %.1f%% is outside %s +- %s%%" $utilization $target $setting(UTILIZATION_TOLERANCE)]
}

# region densities
# the bank channels are as wide as the bank row leaves them, for the vertical tracks of the bank wiring, so they
# have only an upper bound, and the logic regions of the north band carry what the channels leave free: each is
# held within REGION_TOLERANCE of their mean, and the mean within REGION_TOLERANCE of the target
if {[llength [$block getRegions]] == 0} {
  failed "no placement regions"
}
set halo [expr {round($setting(MACRO_HALO) * $dbu)}]
set logic_cells 0.0
set logic_area 0.0
foreach region [$block getRegions] {
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + [area [$box getDX] [$box getDY]]}]
    foreach inst $macros {
      set macro [$inst getBBox]
      set dx [expr {min([$macro xMax] + $halo, [$box xMax]) - max([$macro xMin] - $halo, [$box xMin])}]
      set dy [expr {min([$macro yMax] + $halo, [$box yMax]) - max([$macro yMin] - $halo, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set region_area [expr {$region_area - [area $dx $dy]}]
      }
    }
  }
  set inside 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set inside [expr {$inside + [area [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]}]
    }
  }
  set density([$region getName]) [expr {100 * $inside / $region_area}]
  if {![string match channel* [$region getName]]} {
    set logic_cells [expr {$logic_cells + $inside}]
    set logic_area [expr {$logic_area + $region_area}]
  }
}
set logic_mean [expr {100 * $logic_cells / $logic_area}]
puts [format "logic regions %.1f%% on average" $logic_mean]
if {abs($logic_mean - $setting(UTILIZATION_TARGET)) > $setting(REGION_TOLERANCE)} {
  failed [format "logic regions average %.1f%%, more than %s points from %s%%" $logic_mean \
    $setting(REGION_TOLERANCE) $setting(UTILIZATION_TARGET)]
}
foreach name [array names density] {
  puts [format "region %-7s %.1f%%" $name $density($name)]
  if {[string match channel* $name]} {
    if {$density($name) > $setting(UTILIZATION_TARGET) + $setting(REGION_TOLERANCE)} {
      failed [format "region %s density %.1f%% is more than %s points above %s%%" $name $density($name) \
        $setting(REGION_TOLERANCE) $setting(UTILIZATION_TARGET)]
    }
  } elseif {abs($density($name) - $logic_mean) > $setting(REGION_TOLERANCE)} {
    failed [format "region %s density %.1f%% is more than %s points from %.1f%%" $name $density($name) \
      $setting(REGION_TOLERANCE) $logic_mean]
  }
}

# macros
set banks {}
set tables {}
foreach inst $macros {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq $setting(BANK_MACRO) && [regexp {^u_coef_store/\D*(\d+)} $name -> index]} {
    set bank($index) $inst
  } elseif {$master eq $setting(TABLE_MACRO) && [regexp {^u_count_store/\D*(\d+)} $name -> index]} {
    set table($index) $inst
  } else {
    failed "$name ($master) is not a known macro"
  }
}
if {[array size bank] != 8 || [array size table] != 2} {
  failed "expected 8 banks and 2 count tables, found [array size bank] and [array size table]"
}

# pin edges: R90 and MYR90 face east, R270 and MXR90 west, MX and R180 north, R0 and MY south
set pin_edge {R90 east MYR90 east R270 west MXR90 west MX north R180 north R0 south MY south}
for {set c 0} {$c < 4} {incr c} {
  if {![info exists bank($c)] || ![info exists bank([expr {$c + 4}])]} {
    continue
  }
  set west $bank($c)
  set east $bank([expr {$c + 4}])
  foreach {inst side} [list $west east $east west] {
    set orient [$inst getOrient]
    if {![dict exists $pin_edge $orient] || [dict get $pin_edge $orient] ne $side} {
      failed "[plain_name $inst] is $orient, its pin edge must face $side into channel $c"
    }
  }
  set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  puts [format "channel %d %.2f um" $c $width]
  if {$width < $setting(CHANNEL_MIN)} {
    failed [format "channel %d is %.2f um, below %s um" $c $width $setting(CHANNEL_MIN)]
  }
}
if {[array size table] == 2 && [[$table(0) getBBox] yMin] == [[$table(1) getBBox] yMin]} {
  # a row under the north edge: both pin edges face south, and the gap between them holds the north pins
  lassign [list $table(0) $table(1)] west east
  if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
    lassign [list $east $west] west east
  }
  foreach inst [list $west $east] {
    set orient [$inst getOrient]
    if {![dict exists $pin_edge $orient] || [dict get $pin_edge $orient] ne "south"} {
      failed "[plain_name $inst] is $orient, a table in a row must face its pin edge south"
    }
    set clear [expr {([$core yMax] - [[$inst getBBox] yMax]) / double($dbu)}]
    if {$clear > 2 * $setting(MACRO_HALO)} {
      failed [format "[plain_name $inst] stands %.2f um below the core's north edge" $clear]
    }
  }
  set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  puts [format "pin gap between the tables %.2f um" $gap]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(coef|cs)_} [$bterm getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    if {[$pin xMin] < [[$west getBBox] xMax] || [$pin xMax] > [[$east getBBox] xMin]} {
      failed "[$bterm getName] is not in the gap between the tables"
    }
  }
} elseif {[array size table] == 2} {
  set lower $table(0)
  set upper $table(1)
  if {[[$upper getBBox] yMin] < [[$lower getBBox] yMin]} {
    lassign [list $upper $lower] lower upper
  }
  foreach {inst side} [list $lower north $upper south] {
    set orient [$inst getOrient]
    if {![dict exists $pin_edge $orient] || [dict get $pin_edge $orient] ne $side} {
      failed "[plain_name $inst] is $orient, an unrotated table with its pin edge facing $side is expected"
    }
  }
  set height [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
  puts [format "table channel %.2f um" $height]
  if {$height < $setting(CHANNEL_MIN)} {
    failed [format "table channel is %.2f um, below %s um" $height $setting(CHANNEL_MIN)]
  }
}

# placement, halos and keep-outs
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failed "$name lies outside the core"
  }
  if {![$inst isFixed]} {
    failed "$name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      failed "$name overlaps [plain_name $other]"
    }
  }
  if {[$inst getHalo] eq "NULL"} {
    failed "$name has no halo"
  }
  set keep_out($inst) [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $keep_out($macro) x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        failed "[plain_name $inst] lies in the keep-out of [plain_name $macro]"
      }
    }
  }
}
if {$intruders > 5} {
  failed "$intruders cells lie in macro keep-outs"
}

# pins
set file [open $root/constraints/pin_order.txt]
set order [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
set die [$block getDieArea]
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    failed "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $setting(PIN_LAYERS)} {
    failed "port $name is on $layer"
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
    lappend north [list [$box xMin] $name]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side elsewhere
  }
  set wanted [expr {[string match coef_* $name] || [string match cs_* $name] ? "north" : "west"}]
  if {$side ne $wanted} {
    failed "port $name is on the $side edge, not $wanted"
  }
}
set placed_order [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
if {$placed_order ne $order} {
  failed "north pins do not follow constraints/pin_order.txt"
}

# routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {$setting($name) ni $signal_layers} {
    failed "$name is $setting($name), above Metal5"
  }
}
foreach layer $setting(PIN_LAYERS) {
  if {$layer ni $signal_layers} {
    failed "pin layer $layer is above Metal5"
  }
}

# scan chains
if {$setting(SCAN_CHAINS) != 8} {
  failed "SCAN_CHAINS is $setting(SCAN_CHAINS), the specification has 8"
}
for {set chain 0} {$chain < $setting(SCAN_CHAINS)} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      failed "chain $chain has no port $port"
    }
  }
}
if {[$block findBTerm scan_en] eq "NULL"} {
  failed "no scan_en port"
}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm SCE] eq "NULL"
      && ![string match *lgcp* [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  failed "$plain_flops flops have no scan input"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: passed on $database"
exit 0
