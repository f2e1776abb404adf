# a broken copy for clock_branches.tcl: the clock pin of the search controller's first flop left open
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set flop NULL
foreach inst [$block getInsts] {
  if {[string match u_search/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  puts "ERROR: no u_search flop in $::env(CHECK_SOURCE)"
  exit 1
}
[$flop findITerm CLK] disconnect
puts "[$flop getName]/CLK opened"
write_db $::env(CHECK_DB)
exit 0
