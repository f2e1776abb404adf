source [file join [file dirname [info script]] common.tcl]

# views and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# scan flops
# scan_replace fails once the power grid exists, so the swap is done here and the chains are stitched later
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
scan_replace

# macros by master and name
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq $::env(BANK_MACRO) && [regexp {^u_coef_store/\D*(\d+)} $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {$master eq $::env(TABLE_MACRO) && [regexp {^u_count_store/\D*(\d+)} $name -> index]} {
    lappend tables [list $index $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set tables [lmap entry [lsort -integer -index 0 $tables] {lindex $entry 1}]
if {[llength $banks] != 8 || [llength $tables] != 2} {
  fail "expected 8 banks and 2 count tables, found [llength $banks] and [llength $tables]"
}

# unit groups
set groups {west east input search packer tables regs coef}
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]\.} [plain_name $inst] -> index]} {
    set lanes [expr {max($lanes, $index + 1)}]
  }
}
foreach group $groups {
  set members($group) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> index]} {
    lappend members([expr {$index < ($lanes + 1) / 2 ? "west" : "east"}]) $inst
  } elseif {[string match u_regs/* $name]} {
    lappend members(regs) $inst
  } elseif {[string match u_input* $name]} {
    lappend members(input) $inst
  } elseif {[string match u_search/* $name]} {
    lappend members(search) $inst
  } elseif {[string match u_packer* $name]} {
    lappend members(packer) $inst
  } elseif {[regexp {^u_(count_store|config_sync|core_reset|apb_reset)/} $name]} {
    lappend members(tables) $inst
  } elseif {[string match u_coef_store/* $name]} {
    lappend members(coef) $inst
  }
}

# placed-area estimate
# spares add about 2% of the cell area and the buffers of electrical repair about 4%, spread over every region
set growth 1.06
set target [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set cell_area [std_cell_area [$block getInsts]]
set placed_area [expr {$cell_area * $growth}]
foreach group $groups {
  set need($group) [expr {[std_cell_area $members($group)] * $growth}]
}

# outline
# the banks stand upright, so the LEF height of a bank is its width in the row
set bank_master [[lindex $banks 0] getMaster]
set table_master [[lindex $tables 0] getMaster]
set bank_width [expr {[$bank_master getHeight] / double($dbu)}]
set bank_height [expr {[$bank_master getWidth] / double($dbu)}]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set macro_area [expr {8 * $bank_width * $bank_height + 2 * $table_width * $table_height}]
set channel $::env(CHANNEL_MIN)
set halo $::env(MACRO_HALO)
set aspect $::env(ASPECT_RATIO)
set site_width 0.48
set row_height 3.78

# width is the larger of the bank row (8 banks and 4 channels) and the width that puts the placed-area
# estimate at the target utilization on a core of the given aspect ratio; the height follows from the ratio
set row_width [expr {8 * $bank_width + 4 * $channel}]
set area_width [expr {sqrt($aspect * ($macro_area + $placed_area / $target))}]

# the core is fixed at RTL freeze from the routed cell area; the estimate above is only reported
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {$core_width < $row_width} {
  fail "the frozen core ($core_width um) is narrower than the bank row ($row_width um)"
}

# about 10 um between die and core, on the site and row grid
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap_x {x} {
  upvar #0 core_x0 origin site_width pitch
  return [expr {$origin + ceil(($x - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_y {y} {
  upvar #0 core_y0 origin row_height pitch
  return [expr {$origin + ceil(($y - $origin) / $pitch - 1e-6) * $pitch}]
}

proc micron {value} {
  upvar #0 dbu dbu
  return [expr {round($value * $dbu)}]
}

# place_macro checks a rotated macro against its unrotated outline, so the database is set directly
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
}

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# coefficient store by channel
# a bank wrapper joins its bank's channel, and a cell of the read-port selection the channel whose capture
# registers drive all of its fan-in; cells fed by several channels join the packer, which reads them, since no
# wire crosses a bank at the bank row (its supply vias fill Metal5 over it)
proc fan_in_channels {inst} {
  upvar #0 fan_in memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set weights {0 0 0 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set name [plain_name $source]
      if {[regexp {^u_coef_store/g_bank\[(\d+)\]\.} $name -> bank]} {
        lset weights [expr {$bank % 4}] [expr {[lindex $weights [expr {$bank % 4}]] + 1}]
      } elseif {[string match u_coef_store/* $name] && ![regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$source getMaster] getName]]} {
        set weights [lmap mine $weights theirs [fan_in_channels $source] {expr {$mine + $theirs}}]
      }
    }
  }
  set memo($inst) $weights
  return $weights
}

foreach c {0 1 2 3} {
  set members(channel$c) {}
}
foreach inst $members(coef) {
  set name [plain_name $inst]
  if {[regexp {^u_coef_store/g_bank\[(\d+)\]\.} $name -> bank]} {
    set home [expr {$bank % 4}]
  } else {
    set weights [fan_in_channels $inst]
    set most [tcl::mathfunc::max {*}$weights]
    set home [lsearch $weights $most]
    if {[llength [lsearch -all -not $weights 0]] != 1} {
      lappend members(packer) $inst
      set need(packer) [expr {$need(packer) + [std_cell_area [list $inst]] * $growth}]
      continue
    }
  }
  lappend members(channel$home) $inst
}

# north band budget
# every region of the band gets the same density, which is above the target because the halos and the
# bank channels are counted as free core in the utilization
set band_y0 [snap_y [expr {$core_y0 + $bank_height + $halo}]]
set band_height [expr {$core_y1 - $band_y0}]
set stack_width [expr {$table_width + 2 * $halo}]
set stack_height [expr {2 * $table_height + $channel + 2 * $halo}]
set free_area [expr {$core_width * $band_height - 2 * $stack_width * ($table_height + 2 * $halo)}]
set middle_need [expr {$need(input) + $need(search) + $need(packer)}]

# the register file stands in a strip along the west edge, beside the APB pins, so that the bank row holds only
# banks and channels (in the third pass's trials its wires crossed bank 0, and the channels were 105 um)
set density [expr {($need(west) + $need(east) + $middle_need + $need(tables) + $need(regs)) / $free_area}]
# the strip also takes the west pins' port buffers and the pclk spare clusters, so it is filled below the band
set regs_width [expr {ceil($need(regs) / ($::env(REGS_UTILIZATION) / 100.0) / $band_height / $site_width) * $site_width}]
# in a row (TABLE_STACK row) the tables stand side by side under the north edge with their pin edges facing south
# onto a band that holds the count store, and the lanes and the middle column share what is below that band
set table_row [expr {$::env(TABLE_STACK) eq "row"}]
set logic_height $band_height
if {$table_row} {
  set table_row_height [expr {$table_height + 2 * $halo}]
  set logic_width [expr {$core_width - $regs_width}]
  set density [expr {($need(west) + $need(east) + $middle_need + $need(tables)) / ($logic_width * ($band_height - $table_row_height))}]
  set table_y [expr {$core_y0 + floor(($core_y1 - $halo - $table_height - $core_y0) / $row_height + 1e-6) * $row_height}]
  set store_y1 [expr {$table_y - $halo}]
  # the count store's broadcast nets take more fanout buffers than the other units' nets: in trial T12 its cells
  # grew by 18% from synthesis to legalization, against 9 to 12% in the lanes and the middle column
  set store_need [expr {$need(tables) * 1.18 / $growth}]
  set store_y0 [snap_y [expr {$store_y1 - $store_need / $density / $logic_width}]]
  set logic_height [expr {$store_y0 - $band_y0}]
}
set west_width [expr {$regs_width + $need(west) / $density / $logic_height}]
set east_width [expr {$need(east) / $density / $logic_height}]
set middle_width [expr {$core_width - $west_width - $east_width}]
if {$middle_width < $stack_width} {
  set scale [expr {($core_width - $stack_width) / ($west_width + $east_width)}]
  set west_width [expr {$west_width * $scale}]
  set east_width [expr {$east_width * $scale}]
}
set middle_x0 [snap_x [expr {$core_x0 + $west_width}]]
set middle_x1 [snap_x [expr {$core_x1 - $east_width}]]
set middle_width [expr {$middle_x1 - $middle_x0}]
# the count tables stand at the head of the middle column (TABLE_STACK head), so that the bank channels open
# straight into the middle regions, or at its foot (foot), as in the third-pass trials, where they stood on the
# mouths of channels 1 and 2 and the channels' wiring crossed them where no track is free
set corridor $::env(TABLE_CORRIDOR)
set middle_height [expr {$middle_need / ($density * $middle_width)}]
if {$table_row} {
  set middle_y0 $band_y0
  set middle_y1 $store_y0
} elseif {$::env(TABLE_STACK) eq "head"} {
  set middle_y0 $band_y0
  set middle_y1 [snap_y [expr {$band_y0 + $middle_height}]]
  # two rows allow for the stack's snapping to rows
  if {$core_y1 - $middle_y1 < $corridor + $stack_height + 2 * $row_height} {
    set middle_y1 [snap_y [expr {$core_y1 - $corridor - $stack_height - 3 * $row_height}]]
  }
} else {
  set middle_y1 $core_y1
  set middle_y0 [snap_y [expr {$core_y1 - $middle_height}]]
  if {$middle_y0 - $band_y0 < $corridor + $stack_height} {
    set middle_y0 [snap_y [expr {$band_y0 + $corridor + $stack_height}]]
  }
}
if {$middle_y1 - $middle_y0 < 100} {
  fail "the count tables leave the middle regions [format %.1f [expr {$middle_y1 - $middle_y0}]] um"
}

# input under the coefficient pins, the search controller between, the packer under the codestream pins
# with the tables in a row, the north pins stand in the gap between them, which the register strip keeps east of
# the middle column's west third, so the input unit moves next to the packer
set middle_order {input search packer}
if {$table_row} {
  set middle_order {search input packer}
}
set x $middle_x0
foreach group $middle_order {
  set next [expr {$group eq "packer" ? $middle_x1 : [snap_x [expr {$x + $middle_width * $need($group) / $middle_need}]]}]
  set span($group) [list $x $next]
  set x $next
}


# the bank channels share the width of the row that the banks leave, since all the wiring of the banks runs
# north through them; a channel is never narrower than its cells need at the bank row's utilization
# the backs of banks c + 4 and c + 1 face each other: BANK_GAP apart, since abutted (0.18 um in R6) the kit's rule
# NW.b1 (1.8 um of p-well between n-wells of different nets) failed along the three shared edges at sign-off
set bank_gap $::env(BANK_GAP)
set free_width [expr {$core_width - 8 * ($bank_width + $site_width) - 8 * $halo - 3 * $bank_gap}]
set row_need 0
# placement gives each tied bank pin a tie cell of its own in the channel
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_area [expr {[$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
foreach c {0 1 2 3} {
  set tied 0
  foreach bank [list [lindex $banks $c] [lindex $banks [expr {$c + 4}]]] {
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            incr tied
          }
        }
      }
    }
  }
  set need(channel$c) [expr {[std_cell_area $members(channel$c)] * $growth + $tied * $tie_area}]
  set row_need [expr {$row_need + $need(channel$c)}]
}
set row_density [expr {max($::env(BANK_ROW_UTILIZATION) / 100.0, $row_need / ($free_width * ($bank_height + $halo)))}]
set spare_width $free_width
foreach c {0 1 2 3} {
  set width($c) [expr {ceil($need(channel$c) / ($row_density * ($bank_height + $halo)) / $site_width) * $site_width + 2 * $halo}]
  set spare_width [expr {$spare_width - $width($c)}]
}
foreach c {0 1 2 3} {
  set width($c) [expr {$width($c) + floor($spare_width / 4 / $site_width) * $site_width}]
  if {$width($c) < $channel} {
    fail [format "channel %d would be %.2f um, below %s um" $c $width($c) $channel]
  }
}

# bank row
# channel c holds the pin edges of banks c (R90, pins east) and c + 4 (MXR90, pins west), so the four
# groups of every beat read through different channels; MXR90 is R90 mirrored, so that the pins of a bit stand
# at the same height on both sides of the channel (in run R2, R270 put them at mirrored heights and the capture
# wires of every bit ran along the channel)
set x $core_x0
set row_x0 $x
for {set c 0} {$c < 4} {incr c} {
  place_at [lindex $banks $c] $x $core_y0 R90
  set x [snap_x [expr {$x + $bank_width + $width($c)}]]
  place_at [lindex $banks [expr {$c + 4}]] $x $core_y0 MXR90
  set x [snap_x [expr {$x + $bank_width + ($c < 3 ? $bank_gap : 0)}]]
}
set row_x1 $x

if {$row_x1 > $core_x1 + $halo} {
  fail "the bank row ends [format %.2f [expr {$row_x1 - $core_x1}]] um beyond the core"
}

# count tables
# the stack stands centred, TABLE_CORRIDOR from the middle regions at the head or from the bank row's halo at the
# foot; table A is mirrored so that both pin edges face the shared channel between them
set order_file [open $::env(PIN_ORDER_FILE)]
set order [lsearch -all -inline -not [split [read $order_file] "\n"] {}]
close $order_file
if {$table_row} {
  # the gap holds every north pin at 1.44 um, with a halo and 10 um clear on both sides; it is centred over the
  # input unit, as far as the tables stay on the core and off the register strip
  set gap [expr {2 * $halo + 20 + 1.44 * [llength $order]}]
  lassign $span(input) x0 x1
  set low [expr {$core_x0 + $regs_width + $halo + $table_width + $gap / 2}]
  set high [expr {$core_x1 - $halo - $table_width - $gap / 2}]
  set centre [expr {min($high, max($low, ($x0 + $x1) / 2))}]
  set west_x [snap_x [expr {$centre - $gap / 2 - $table_width}]]
  set east_x [snap_x [expr {$centre + $gap / 2}]]
  place_at [lindex $tables 0] $west_x $table_y R0
  place_at [lindex $tables 1] $east_x $table_y R0
  set upper_y $table_y
  set stack_y $table_y
  set gap_x0 [expr {$west_x + $table_width + $halo}]
  set gap_x1 [expr {$east_x - $halo}]
  if {$west_x - $halo < $core_x0 + $regs_width - 1e-6 || $east_x + $table_width + $halo > $core_x1 + 1e-6} {
    fail "the count tables leave the north band"
  }
}
set stack_x [snap_x [expr {($core_x0 + $core_x1 - $table_width) / 2}]]
if {$table_row} {
} elseif {$::env(TABLE_STACK) eq "head"} {
  set stack_y [snap_y [expr {$middle_y1 + $corridor + $halo}]]
} else {
  set stack_y [snap_y [expr {$band_y0 + $corridor + ($middle_y0 - $band_y0 - $corridor - $stack_height) / 2 + $halo}]]
}
if {!$table_row} {
  place_at [lindex $tables 0] $stack_x $stack_y MX
  set upper_y [snap_y [expr {$stack_y + $table_height + $channel}]]
  place_at [lindex $tables 1] $stack_x $upper_y R0
}
if {$upper_y + $table_height + $halo > $core_y1} {
  fail "the count tables end [format %.2f [expr {$upper_y + $table_height + $halo - $core_y1}]] um above the core"
}

# halos and rows
foreach inst [concat $banks $tables] {
  odb::dbBox_create $inst [micron $halo] [micron $halo] [micron $halo] [micron $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# placement regions
proc add_region {name boxes insts} {
  upvar #0 block block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $::core_x0 || $y0 < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
      fail "region $name leaves the core"
    }
    odb::dbBox_create $region [micron $x0] [micron $y0] [micron $x1] [micron $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# the row ends stay outside the regions, because global placement fences a region by its bounding box,
# which would then take in the bank channels
set lanes_y1 [expr {$table_row ? $store_y0 : $core_y1}]
set west_boxes [list [list [expr {$core_x0 + $regs_width}] $band_y0 $middle_x0 $lanes_y1]]
set east_boxes [list [list $middle_x1 $band_y0 $core_x1 $lanes_y1]]
add_region west $west_boxes $members(west)
add_region east $east_boxes $members(east)
set regs_y0 $band_y0
add_region regs [list [list $core_x0 $regs_y0 [expr {$core_x0 + $regs_width}] $core_y1]] $members(regs)
foreach group {input search packer} {
  lassign $span($group) x0 x1
  add_region $group [list [list $x0 $middle_y0 $x1 $middle_y1]] $members($group)
}
if {$table_row} {
  add_region tables [list [list [expr {$core_x0 + $regs_width}] $store_y0 $core_x1 $store_y1]] $members(tables)
}

# count store and configuration sync around the count tables, without a region
# the global placer counts macros inside a region's box as free area and stacks cells on the count tables, which
# the legalizer then cannot place within reach, so these cells keep their places from the unfenced first pass


# coefficient store in the channels, between the banks' halos
foreach c {0 1 2 3} {
  set west_edge [expr {[[[lindex $banks $c] getBBox] xMax] / double($dbu) + $halo}]
  set east_edge [expr {[[[lindex $banks [expr {$c + 4}]] getBBox] xMin] / double($dbu) - $halo}]
  add_region channel$c [list [list $west_edge $core_y0 $east_edge $band_y0]] $members(channel$c)
}

# north pins
set coef_pins [lsearch -all -inline -glob $order coef_*]
set stream_pins [lsearch -all -inline -glob $order cs_*]
if {[llength $order] != [llength $coef_pins] + [llength $stream_pins]
    || [lrange $order 0 [expr {[llength $coef_pins] - 1}]] ne $coef_pins} {
  fail "$::env(PIN_ORDER_FILE) must list the coef_ pins, then the cs_ pins"
}
set north_pins {}
# a pin above the count tables would have to run around them, so each span gives up the part over the stack
set stack_x0 [expr {$stack_x - $halo}]
set stack_x1 [expr {$stack_x + $table_width + $halo}]
set pin_spans [list $coef_pins $span(input) $stream_pins $span(packer)]
if {$table_row} {
  set pin_spans [list $order [list [expr {$gap_x0 + 10}] [expr {$gap_x1 - 10}]]]
}
foreach {pins bounds} $pin_spans {
  lassign $bounds x0 x1
  if {!$table_row && $x0 < $stack_x1 && $x1 > $stack_x0} {
    if {$stack_x0 - $x0 >= $x1 - $stack_x1} {
      set x1 $stack_x0
    } else {
      set x0 $stack_x1
    }
  }
  set pitch [expr {max(1.44, ($x1 - $x0) / [llength $pins])}]
  set x [expr {($x0 + $x1 - $pitch * ([llength $pins] - 1)) / 2}]
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      fail "$pin in $::env(PIN_ORDER_FILE) is not a port"
    }
    set track [expr {round($x / 0.48) * 0.48}]
    place_pin -pin_name $pin -layer Metal2 -location [list $track [expr {$die_height - 0.4}]] -pin_size {0.2 0.8}
    lappend north_pins $pin
    set x [expr {$x + $pitch}]
  }
}

# west pins
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $north_pins} {
    lappend west_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$regs_y0 + 20}]-[expr {$core_y1 - 20}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

# macro legality
set manufacturing [[ord::get_db_tech] getManufacturingGrid]
set placed [concat $banks $tables]
foreach inst $placed {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getHalo] eq "NULL"} {
    fail "$name has no halo"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      fail "$name overlaps [plain_name $other]"
    }
  }
}

# report
set channels {}
for {set c 0} {$c < 4} {incr c} {
  set west_edge [[[lindex $banks $c] getBBox] xMax]
  set east_edge [[[lindex $banks [expr {$c + 4}]] getBBox] xMin]
  lappend channels [format %.2f [expr {($east_edge - $west_edge) / double($dbu)}]]
}
set report [open $reports/floorplan.txt w]
set cells [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {[[$inst getMaster] isBlock]}] 1]]
puts $report [format "cells %d, cell area %.0f um2, placed-area estimate %.0f um2" $cells $cell_area $placed_area]
puts $report [format "bank row %.2f um, width at %.0f%% and %.2f:1 %.2f um" $row_width [expr {$target * 100}] $aspect $area_width]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
if {$table_row} {
  puts $report [format "bank channels %s um, tables in a row at %.2f um, pin gap %.2f um, count-store band %.2f to %.2f um" \
    $channels $table_y [expr {$gap_x1 - $gap_x0}] $store_y0 $store_y1]
} else {
  puts $report "bank channels $channels um, table channel [format %.2f [expr {$upper_y - $stack_y - $table_height}]] um, corridor [format %.2f $corridor] um, stack at the $::env(TABLE_STACK)"
}
puts $report [format "middle regions %.2f to %.2f um, density %.1f%%" $middle_y0 $middle_y1 [expr {100 * $middle_need / ($middle_width * ($middle_y1 - $middle_y0))}]]
puts $report [format "register strip %.2f um, north band %.2f um high, band density %.1f%%" $regs_width $band_height [expr {$density * 100}]]
foreach group [concat [lsearch -all -inline -not $groups coef] channel0 channel1 channel2 channel3] {
  puts $report [format "group %-7s %6d cells %9.0f um2" $group [llength $members($group)] $need($group)]
}
close $report
set report [open $reports/floorplan.txt]
puts [read $report]
close $report

write_db $build/floorplan.odb
