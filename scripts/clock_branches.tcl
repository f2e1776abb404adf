set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$root/build/xs_coder/final.odb"}]
set branch_file [expr {[info exists ::env(BRANCH_TSV)] ? $::env(BRANCH_TSV) : "$root/build/clock_branches.tsv"}]
if {![file readable $database]} {
  puts "ERROR: database $database cannot be read"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc unit_of {name} {
  if {[regexp {^spare_(clk|pclk)_\d+_} $name]} {
    return "spare clusters"
  }
  if {[regexp {^(u_core_reset|u_apb_reset)/} $name]} {
    return "reset synchronizers"
  }
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "top-level glue"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  puts "ERROR: [plain_name $inst] drives no net"
  exit 1
}

proc count {key} {
  dict incr ::counts $key
}

# returns the sinks below net, how many of them are spare flops and the units they are in
proc walk {net branch} {
  set sinks 0
  set spares 0
  set units {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match *lgcp* $master] && $pin eq "CLK"} {
      set gate $name
      dict set ::branch_of $name $gate
      lappend ::branches $gate
      count "$branch,gates"
      lassign [walk [output_net $inst] $gate] - - gate_units
      dict set ::sink_units $name $gate_units
      incr sinks
      lappend units {*}$gate_units
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      dict set ::branch_of $name $branch
      count "$branch,cells"
      lassign [walk [output_net $inst] $branch] below below_spares below_units
      dict set ::sink_units $name $below_units
      if {$below_spares > 0} {
        count "$branch,with spares"
        if {$below_spares == $below} {
          count "$branch,only spares"
        }
      }
      incr sinks $below
      incr spares $below_spares
      lappend units {*}$below_units
    } elseif {[string match RM_IHPSG13* $master] && $pin eq "A_CLK"} {
      count "$branch,sram A_CLK"
      incr sinks
      lappend units [unit_of $name]
      set leaf 1
    } elseif {$pin eq "CLK" && [regexp {^spare_(clk|pclk)_\d+_flop$} $name]} {
      count "$branch,spare flops"
      incr sinks
      incr spares
      lappend units "spare clusters"
      set leaf 1
    } elseif {$pin eq "CLK"} {
      count "$branch,flops"
      dict update ::branch_flops $branch flops_by_unit {
        dict incr flops_by_unit [unit_of $name]
      }
      dict set ::clocked $name $branch
      incr sinks
      lappend units [unit_of $name]
      set leaf 1
    } elseif {$master eq "sg13g2_antennanp"} {
      count "$branch,diodes"
    } else {
      puts "ERROR: clock net [plain_name $net] reaches $name/$pin ($master)"
      exit 1
    }
  }
  if {$leaf} {
    count "$branch,leaf nets"
  }
  return [list $sinks $spares [lsort -unique $units]]
}

# walk from the ports
set counts {}
set branch_of {}
set clocked {}
set branches {}
set branch_flops {}
set sink_units {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "ERROR: no net on port $port"
    exit 1
  }
  lappend branches $port
  walk [$bterm getNet] $port
}

# the unit of a gated branch is the one that owns most of its flops
set branch_unit {clk "clk free tree" pclk "pclk tree"}
foreach branch [lsearch -all -inline -not -regexp $branches {^p?clk$}] {
  if {![dict exists $branch_flops $branch]} {
    puts "ERROR: gated branch $branch clocks no flops"
    exit 1
  }
  set units [lsort -stride 2 -index 1 -integer -decreasing [dict get $branch_flops $branch]]
  dict set branch_unit $branch [lindex $units 0]
}

# branch table
set branches [list clk {*}[lsort [lsearch -all -inline -not -regexp $branches {^p?clk$}]] pclk]
set columns {cells "leaf nets" flops "sram A_CLK" gates "spare flops" diodes "with spares" "only spares"}
puts [format "%-24s %-16s %5s %6s %6s %5s %5s %6s %6s %11s %11s" branch unit cells leaves flops sram gates \
  spares diodes "spare below" "only spares"]
set totals {}
foreach branch [concat $branches total] {
  set line [format "%-24s %-16s" $branch [expr {$branch eq "total" ? "" : [dict get $branch_unit $branch]}]]
  foreach column $columns width {5 6 6 5 5 6 6 11 11} {
    if {$branch eq "total"} {
      set amount [dict get $totals $column]
    } else {
      set amount [expr {[dict exists $counts "$branch,$column"] ? [dict get $counts "$branch,$column"] : 0}]
      dict incr totals $column $amount
    }
    append line [format " %${width}d" $amount]
  }
  puts $line
}

# flop sinks by branch and unit
puts ""
puts [format "%-26s %-22s %6s" branch unit flops]
foreach branch $branches {
  if {[dict exists $branch_flops $branch]} {
    foreach unit [lsort [dict keys [dict get $branch_flops $branch]]] {
      puts [format "%-26s %-22s %6d" $branch $unit [dict get $branch_flops $branch $unit]]
    }
  }
}

# flops per unit: gated, free clk, pclk
set per_unit {}
dict for {name branch} $clocked {
  set kind [expr {$branch in {clk pclk} ? $branch : "gated"}]
  dict incr per_unit "[unit_of $name],$kind"
}
set units [lsort -unique [lmap key [dict keys $per_unit] {lindex [split $key ,] 0}]]
puts ""
puts [format "%-22s %7s %7s %7s" unit gated "clk" pclk]
foreach unit $units {
  set line [format "%-22s" $unit]
  foreach kind {gated clk pclk} {
    set key "$unit,$kind"
    append line [format " %7d" [expr {[dict exists $per_unit $key] ? [dict get $per_unit $key] : 0}]]
  }
  puts $line
}

# every flop clock pin is reached from a port
set unreached 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  if {![dict exists $clocked $name] && ![regexp {^spare_(clk|pclk)_\d+_flop$} $name]} {
    incr unreached
    puts "unreached: $name"
  }
}
puts ""
puts "flops clocked from a port: [dict size $clocked], other flops: $unreached"
if {$unreached > 0} {
  puts "ERROR: $unreached flops are not clocked from clk or pclk"
  exit 1
}

# tree cell to branch, and the unit of its sinks where they are in one unit
set output [open $branch_file w]
puts $output "instance\tbranch\tunit\tsinks"
dict for {name branch} $branch_of {
  set sinks [dict get $sink_units $name]
  if {[llength $sinks] != 1} {
    set sinks mixed
  }
  puts $output "$name\t$branch\t[dict get $branch_unit $branch]\t[join $sinks]"
}
close $output
puts "wrote [dict size $branch_of] tree cells to $branch_file"
exit 0
