source [file join [file dirname [info script]] .. flow common.tcl]

# exit 1 when a margin is missed, 2 when the check cannot run

set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.10}]
set design_transition [expr {[info exists ::env(DESIGN_TRANSITION)] ? $::env(DESIGN_TRANSITION) : 1.0}]
foreach name {CHECK_DB CHECK_SPEF_SLOW CHECK_SPEF_FAST CHECK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name is not set or cannot be read"
    exit 2
  }
}

# views, constraints and parasitics
read_db $::env(CHECK_DB)
read_timing_views
set_cmd_units -time ns -capacitance pF
set ::clock_tree_built 1
read_constraints $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_max_transition $design_transition [current_design]

# sign-off writes its SPEF with | as divider, which the timer must be told before reading it
# a SPEF of another database reads with only warnings for the nets it cannot find, so any warning stops the check
foreach corner {slow fast} {
  set spef $::env(CHECK_SPEF_[string toupper $corner])
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::redirect_string_begin
  set code [catch {read_spef -corner $corner $spef} message]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  set warnings [regexp -all -line {^\[WARNING} $text]
  if {$code || $warnings} {
    puts [join [lrange [split $text "\n"] 0 4] "\n"]
    puts "FAIL $spef: [expr {$code ? $message : "$warnings warnings"}]"
    exit 2
  }
}

# every pin of the corner's check as {pin limit value}, most critical first
set pin_count [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
proc check_rows {check corner} {
  sta::redirect_string_begin
  report_check_types -max_$check -corner $corner -max_count $::pin_count -digits 5
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
      lappend rows [list $pin $limit $value]
    } elseif {![regexp {^(max (slew|capacitance)|Pin\s+Limit\s+\S+\s+Slack|-+|\s*)$} $line]} {
      puts "FAIL report_check_types -max_$check -corner $corner: line does not parse: $line"
      exit 2
    }
  }
  if {[llength $rows] == 0} {
    puts "FAIL report_check_types -max_$check -corner $corner reported no pins"
    exit 2
  }
  return $rows
}

proc pin_net {name} {
  set pin [sta::get_port_pin_error pin $name]
  if {[$pin is_top_level_port]} {
    return [[ord::get_db_block] findNet [get_full_name $pin]]
  }
  return [[sta::sta_to_db_pin $pin] getNet]
}

# data nets over the design transition
set slow_slews [check_rows slew slow]
set worst {}
foreach row $slow_slews {
  lassign $row pin limit slew
  if {$slew <= $design_transition} {
    continue
  }
  if {[sta::is_clock [sta::get_port_pin_error pin $pin]]} {
    continue
  }
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    puts "FAIL $pin has no net"
    exit 2
  }
  if {![dict exists $worst [$net getName]] || $slew > [lindex [dict get $worst [$net getName]] 0]} {
    dict set worst [$net getName] [list $slew $pin $net]
  }
}

set over {}
dict for {name entry} $worst {
  lassign $entry slew pin net
  set driver port
  set fanout [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } elseif {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  if {$driver eq "port"} {
    incr fanout -1
  }
  lappend over [list [string map {\\ ""} $name] $driver $fanout $slew $pin]
}
set over [lsort -real -decreasing -index 3 $over]

puts "\ndata nets over the design transition of $design_transition ns at the slow corner: [llength $over]"
puts [format "%-56s %-22s %6s %9s  %s" net driver fanout "slew ns" "worst pin"]
foreach row $over {
  puts [format "%-56s %-22s %6d %9.4f  %s" {*}$row]
}

# pins near a limit of their own
# a slew limit counts only under the design transition; every capacitance limit comes from the Liberty
set near {}
set worst_per_limit {}
foreach corner {slow fast} {
  foreach check {slew capacitance} {
    set rows [expr {$check eq "slew" && $corner eq "slow" ? $slow_slews : [check_rows $check $corner]}]
    foreach row $rows {
      lassign $row pin limit value
      if {$limit <= 0.0 || ($check eq "slew" && $limit >= $design_transition)} {
        continue
      }
      set ratio [expr {$value / $limit}]
      set key "$check $corner $limit"
      if {![dict exists $worst_per_limit $key] || $ratio > [lindex [dict get $worst_per_limit $key] 0]} {
        dict set worst_per_limit $key [list $ratio $pin $value]
      }
      if {$ratio >= 1.0 - $margin} {
        lappend near [list $check $corner $pin $value $limit $ratio]
      }
    }
  }
}
set near [lsort -real -decreasing -index 5 $near]

puts "\npins within [expr {$margin * 100}]% of a limit of their own: [llength $near]"
puts [format "%-12s %-5s %-56s %10s %10s %7s" check corner pin value limit ratio]
foreach row $near {
  puts [format "%-12s %-5s %-56s %10.4f %10.4f %7.4f" {*}$row]
}

puts "\nworst pin per limit (slew in ns, capacitance in pF)"
puts [format "%-12s %-5s %10s %-56s %10s %7s" check corner limit pin value ratio]
foreach key [lsort [dict keys $worst_per_limit]] {
  lassign [dict get $worst_per_limit $key] ratio pin value
  puts [format "%-12s %-5s %10s %-56s %10.4f %7.4f" {*}$key $pin $value $ratio]
}

if {[llength $over] || [llength $near]} {
  puts "\nFAIL [llength $over] nets over $design_transition ns, [llength $near] pins within [expr {$margin * 100}]% of a limit"
  exit 1
}
puts "\nPASS no net over $design_transition ns and no pin within [expr {$margin * 100}]% of a limit"
