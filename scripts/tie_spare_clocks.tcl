# a copy of a database built while every spare flop was clocked, with the clock pin of each spare flop that
# flow/place.tcl would now tie moved to its cluster's tie net: those with a logic flop of their domain within
# SPARE_LOGIC_REACH, measured here on the source's own placement; the leaves and tie nets they change are routed
# again, because the detailed router refuses a routed net that has lost a pin (DRT-0222)
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(CHECK_SOURCE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_LOGIC_REACH) * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [center $inst] x y
  dict lappend logic [list [clock_port [[$inst findITerm CLK] getNet]] [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y]
}

set tied 0
set clocked 0
set changed {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_(clk|pclk)_\d+)_flop$} [$inst getName] -> cluster domain]} {
    continue
  }
  lassign [center $inst] x y
  set near 0
  for {set bx [expr {$x / $reach - 1}]} {$bx <= $x / $reach + 1} {incr bx} {
    for {set by [expr {$y / $reach - 1}]} {$by <= $y / $reach + 1} {incr by} {
      if {[dict exists $logic [list $domain $bx $by]]} {
        foreach point [dict get $logic [list $domain $bx $by]] {
          if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
            set near 1
          }
        }
      }
    }
  }
  if {!$near} {
    incr clocked
    continue
  }
  set tie [$block findNet ${cluster}_low]
  if {$tie eq "NULL"} {
    puts "ERROR: no tie net ${cluster}_low"
    exit 1
  }
  # a tie net is dont_touch, and takes no new pin until that is cleared
  set clock [$inst findITerm CLK]
  dict set changed [[$clock getNet] getName] [$clock getNet]
  dict set changed [$tie getName] $tie
  $clock disconnect
  $tie setDoNotTouch 0
  $clock connect $tie
  $tie setDoNotTouch 1
  incr tied
}
puts "spare flops tied $tied, left clocked $clocked"

# routing of the changed nets
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64
write_db $::env(CHECK_DB)
exit 0
