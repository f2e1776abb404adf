set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set build $::env(WORK_HOME)
set reports $::env(REPORTS)
file mkdir $reports

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a value in farads, which stops the resizer
# (RSZ-0169); a run-time copy under the build folder carries it in pF
proc sram_view {lib} {
  if {$lib ni [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)]} {
    return $lib
  }
  set file [open $lib]
  set text [read $file]
  close $file
  regsub -all {max_capacitance(\s*):(\s*)"6.4e-14"} $text {max_capacitance\1:\2"0.064"} text
  file mkdir $::build/lib
  set copy $::build/lib/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc read_timing_views {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow [sram_view $lib]
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast [sram_view $lib]
  }
}

# a constraint that matches nothing is only a warning in OpenSTA, so it is caught here
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set code [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail "$sdc: $message"
  }
  set empty [regexp -all -line {^\[WARNING STA-0(349|351|361|363|366|471|472)\].*$} $text]
  if {$empty > 0} {
    fail "$sdc: $empty constraints match nothing"
  }
}

# the scan inputs of the swapped flops stay open until the chains are stitched, so only those are let pass
proc check_unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -generated_clocks -loops
  set text [sta::redirect_string_end]
  set scan 0
  set others {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      if {[regexp {/(SCD|SCE)$} $name]} {
        incr scan
      } else {
        lappend others $name
      }
    }
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  puts "unconstrained endpoints: [llength $others], scan inputs $scan of $open still open"
  if {[llength $others] > 0 || $scan > $open} {
    puts [join [lrange $others 0 19] "\n"]
    fail "[expr {[llength $others] + max(0, $scan - $open)}] unconstrained endpoints"
  }
  if {[regexp -line {^Warning: .*(loop|generated clock).*$} $text line]} {
    fail $line
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "[plain_name $inst]/[[$iterm getMTerm] getName] is not connected to a supply"
      }
    }
  }
}

proc std_cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# names in the database keep the netlist's escapes, as in g_lane\[3\].u_lane/...
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# group of the placement region that holds a point; a point outside the core or on a macro or its halo takes the
# nearest region, since the legalizer would move a cell of no group from there to the nearest free site outside
# every region, which can lie a millimetre away; NULL elsewhere
proc region_group {x y} {
  set block [ord::get_db_block]
  set nearest NULL
  set distance 1e12
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax] + 1)}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax] + 1)}]
      if {$dx + $dy == 0} {
        return [lindex [$region getGroups] 0]
      }
      if {$dx + $dy < $distance} {
        set distance [expr {$dx + $dy}]
        set nearest [lindex [$region getGroups] 0]
      }
    }
  }
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} {
    return $nearest
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $nearest
    }
  }
  return NULL
}

proc find_macro_boxes {} {
  set ::macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
      set box [$inst getBBox]
      lappend ::macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

# names of the instances in the block, to find the cells that a later step adds
proc inst_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# new cells join the group of the region they were placed in, so that they stay there and count in its density;
# the cells named in keep_out (a dictionary of names) stay without a group
proc join_regions {before {keep_out {}}} {
  find_macro_boxes
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && ![dict exists $keep_out [$inst getName]]
        && [$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set group [region_group [$box xMin] [$box yMin]]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
  }
}

# wire and layer RC for the estimates
# extraction is scaled per corner for sign-off (flow/extract.tcl), so the estimates take the platform's values with
# the same capacitance factors; with nominal values R11's global route read -0.314 ns and its scaled extraction
# -0.787 ns
proc set_corner_rc {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
        continue
      }
      if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $arguments -> head value tail]} {
        set arguments "$head[expr {$value * $scale}]$tail"
      }
      $command {*}$arguments -corner $corner
      incr count
    }
  }
  if {$count < 20} {
    fail "set_corner_rc: $count RC settings read from the platform"
  }
}

# routing layers
# global route blocks the top routing layer over any macro that obstructs the layer below it, which left Metal5
# without capacity over the banks (R29: 370 of 465 overflow); with TopMetal1 in the range and given no capacity,
# Metal5 keeps the tracks between the banks' via stacks
proc set_route_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_CEILING_LAYER)
  set_global_routing_layer_adjustment $::env(ROUTE_CEILING_LAYER) 1.0
}

# global route
# Metal2 carries the cells' pin access and is kept the least crowded, which shortens detailed routing most;
# overflow left after the extra iterations stays in the congestion report, so that a pass with overflow still
# reaches detailed routing and sign-off
proc route_globally {report} {
  set_route_adjustments
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $report -verbose
}

proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)
  # a Metal5 track crosses a bank only between the supply pins, since each strap's via stacks land on every other
  # pin row and the next strap's on the rows between (about 45% of the tracks pass), while global route counts
  # each gcell's own tracks; run R31, without this, left 509 Metal5 shorts after 11 passes of the detailed router
  # and one after 64. Region adjustments add up within a session, so they are set once
  if {![info exists ::bank_adjustment]} {
    set ::bank_adjustment 1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {expr {$value / double($dbu)}}] -layer Metal5 -adjustment $::env(ADJUST_METAL5_BANKS)
      }
    }
  }
}

# the detailed router takes its layers from set_routing_layers as well, so it is given the signal layers alone
proc set_detailed_route_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# views, constraints and wire models of the stages after the clock tree, whose port budgets follow the tree
proc read_timing_with_tree {{sdc ""}} {
  read_timing_views
  set ::clock_tree_built 1
  read_constraints [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  set_propagated_clock [all_clocks]
  set_corner_rc
  set_dont_use $::env(DONT_USE_CELLS)
  set_route_layers
}

# worst setup and hold of each corner, to the log and to the stage table in reports/modes.txt
proc report_mode {stage mode} {
  set line [format "%-12s %-5s" $stage $mode]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    append line [format "  %s setup %7.3f tns %8.3f hold %7.3f" $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] \
      [expr {$hold * 1e9}]]
  }
  puts "mode report: $line"
  set file [open $::reports/modes.txt a]
  puts $file $line
  close $file
}

proc iterm_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no timing pin for $name"
  }
  return $pin
}

# hold repair in shift
# only the scan inputs are mended, each by a delay cell of its own in front of the pin, since func's repair covers
# every other endpoint; repair_timing put its cells in front of func hold buffers that feed data pins as well
# (u_count_store/hold17677 and hold17669 at global route), which delays func paths
proc repair_shift_hold {prefix estimate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SHIFT_HOLD_CELL)]
  set count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(HOLD_SLACK_MARGIN)] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] in {SCD SCE}} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    # the cells are made in the database, since insert_buffer stopped in the legalizer here (SIGFPE in
    # Opendp::pointOffMacro)
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set cell [odb::dbInst_create $block $master ${prefix}_$count]
      set branch [odb::dbNet_create $block ${prefix}_net_$count]
      $iterm disconnect
      $iterm connect $branch
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $branch
      lassign [[$iterm getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
    }
    {*}$estimate
  }
  global_connect
  puts "shift hold: $count delay cells in front of scan inputs"
}

# a hold cell for shift may only delay a scan input: each pin that a new cell drives is a scan input, or the input
# of a buffer or delay cell that leads only to scan inputs
proc scan_branch {iterm depth} {
  if {[[$iterm getMTerm] getName] in {SCD SCE}} {
    return 1
  }
  set inst [$iterm getInst]
  if {$depth > 4 || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && ![scan_branch $load [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

proc check_scan_branch {before} {
  set stray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && ![scan_branch $load 0]} {
        lappend stray "[plain_name [$load getInst]]/[[$load getMTerm] getName]"
      }
    }
  }
  if {[llength $stray]} {
    fail "[llength $stray] pins outside the scan inputs behind shift hold cells: [lrange $stray 0 9]"
  }
}

# latest arrival of a rising clock edge at a pin, in ns
proc clock_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
  set latest -1e9
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {$latest * 1e9}]
}

# hold repair
# the two larger delay cells overshoot most hold misses here by half a nanosecond and take that from setup, so
# hold is mended with the smallest one; cs_ready feeds both a few short paths and the packer's longest, so any
# delay cell on its net breaks setup, and its short paths are mended on the routed database instead
proc repair_hold {} {
  set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_false_path -hold -from [get_ports cs_ready]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_path_exceptions -hold -from [get_ports cs_ready]
  unset_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

# runs a script with the placement regions lifted and puts them back, with the cells that the script added in the
# region they were placed in; the legalizer inside repair_antennas cannot place diodes, which join no group, in a
# region
# after placement the legalizer runs without regions: its region pass places a whole group again from the
# region's edges once one of the group's cells finds no site near its place (trial T12: after the tree's hold
# repair, 1,971 cells of channel 0 moved up to 381 um); a cell set down outside its region joins the region that
# holds it, or none
proc legalize {} {
  without_regions {
    detailed_placement -max_displacement {2000 1600}
  }
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {[box_inside $box [[$group getRegion] getBoundaries]]} {
      continue
    }
    $group removeInst $inst
    foreach region [$block getRegions] {
      if {[box_inside $box [$region getBoundaries]]} {
        [lindex [$region getGroups] 0] addInst $inst
        break
      }
    }
    incr moved
  }
  puts "legalize: $moved cells left their regions"
}

proc box_inside {box boundaries} {
  foreach bound $boundaries {
    if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax]
        && [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
      return 1
    }
  }
  return 0
}

proc without_regions {script} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend regions [list [$region getName] [$region getRegionType] $boxes [$group getInsts]]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set before [inst_names]
  set code [catch {uplevel 1 $script} message]
  foreach entry $regions {
    lassign $entry name type boxes insts
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
  join_regions $before
  return -code $code $message
}
