# chains 0 to 6 take the clk flops and chain 7 the pclk flops; each chain is ordered along the placement and
# ends on a buffer that drives its scan_out port, whose tie cell from synthesis is removed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of a flop, traced from its clock pin through clock gates and buffers to a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk pclk}} {
    fail "[$inst getName] is clocked from '$source', not from clk or pclk"
  }
  set box [$inst getBBox]
  lappend flops($source) [list $inst [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# each chain runs a serpentine of 20 um bands over its own strip of the core (lsort is stable); the clk flops are cut into seven
# strips of equal count by x
proc serpentine {entries} {
  set band 20.0
  set ordered {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {int(floor($y / $band))}]
    lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 2 $ordered]
  return [lmap entry $ordered {lindex $entry 0}]
}

set clk_flops [lsort -real -index 1 $flops(clk)]
set chain_count 7
set total [llength $clk_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set chains($chain) [serpentine [lrange $clk_flops $first $last]]
}
set chains(7) [serpentine $flops(pclk)]

# a synchronizer's first stage must not drive a scan output, so it trades places with its predecessor
proc first_stage {inst} {
  return [regexp {stage1(_reg)?\$|/stage1} [$inst getName]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set order $chains($chain)
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end]]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  set end [expr {[llength $order] - 1}]
  if {[first_stage [lindex $order end]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }

  # scan_in, through every flop, to scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # synthesis may tie several scan outputs to one net, so each port gets a net of its own
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $out_net
  set loads [lsearch -all -inline -not [lmap iterm [$tied_net getITerms] {$iterm isInputSignal}] 0]
  if {[llength [$tied_net getBTerms]] == 0 && [llength $loads] == 0} {
    foreach iterm [$tied_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied_net
  }
  set last [lindex $order end]
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  set box [$last getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $out_net
  set group [$last getGroup]
  if {$group ne "NULL"} {
    $group addInst $driver
  }

  set clock [expr {$chain < 7 ? "clk" : "pclk"}]
  puts $report "chain $chain clock $clock length [llength $order] first [[lindex $order 0] getName] last [$last getName]"
}
close $report
global_connect

set report [open $reports/scan_chains.txt]
puts -nonewline [read $report]
close $report
