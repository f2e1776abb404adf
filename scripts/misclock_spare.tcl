# a broken copy for the spare check's twin: the first clk spare flop's clock pin, tied or clocked, moved to the pclk
# port net
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst spare_clk_1_flop]
set pclk [$block findBTerm pclk]
if {$flop eq "NULL" || $pclk eq "NULL" || [$pclk getNet] eq "NULL"} {
  puts "ERROR: no spare_clk_1_flop or no pclk port net in $::env(CHECK_SOURCE)"
  exit 1
}
# a tie net is dont_touch, and gives up no pin until that is cleared
set iterm [$flop findITerm CLK]
set old [$iterm getNet]
if {$old ne "NULL" && [$old isDoNotTouch]} {
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch 1
} else {
  $iterm disconnect
}
$iterm connect [$pclk getNet]
puts "spare_clk_1_flop/CLK moved to [[$pclk getNet] getName]"
write_db $::env(CHECK_DB)
exit 0
