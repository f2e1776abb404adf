# leaf buffers beside flops that the tree builder clocked from afar
# the tree builder hangs lone flops on the nets of its upper levels: in run R21, 37 flops were clocked from 80 to
# 785 um away, and one of them, u_coef_store/g_bank[4].hold_data[4] on a level-7 net 652 um from its buffer, read a
# clock slew of 167 ps at the typical corner, over sign-off's 150 ps. The spare flops that stay clocked stand where no
# logic does (east of the bank row, beside the count tables, at the foot of the register strip), and in run R15 the
# tree builder hung such flops on tree buffers 106 to 833 um away. Each flop clocked from over 80 um away gets a
# buffer of its own beside it, driven from the net that clocked it, so that it hangs on a leaf next to it. Spare
# flops with their clock pin tied are not on the tree. Clock gates keep the branches the tree builder balanced for them.
set spare_leaf_reach 80
set spare_leaf_buffer sg13g2_buf_4

# returns the buffers added
proc far_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::spare_leaf_reach * $dbu}]
  set added {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"
        || [string match spare_*_low [[$clock getNet] getName]]} {
      continue
    }
    if {[regexp {^spare_(clk|pclk)_(\d+)_flop$} [$inst getName] -> domain index]} {
      set name clkleaf_spare_${domain}_${index}
      set net_name clknet_spare_${domain}_${index}
    } else {
      set name clkleaf_far_[llength $added]
      set net_name clknet_far_[llength $added]
    }
    set net [$clock getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      fail "[$inst getName]/CLK is on [$net getName], which no tree buffer drives"
    }
    set flop_box [$inst getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {abs(([$flop_box xMin] + [$flop_box xMax] - [$driver_box xMin] - [$driver_box xMax]) / 2)
      + abs(([$flop_box yMin] + [$flop_box yMax] - [$driver_box yMin] - [$driver_box yMax]) / 2)}]
    if {$distance <= $reach} {
      continue
    }
    set before [inst_names]
    set pin [get_pins [$inst getName]/CLK]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $::spare_leaf_buffer \
      -buffer_name $name -net_name $net_name \
      -location [list [expr {[$flop_box xMin] / double($dbu)}] [expr {[$flop_box yMin] / double($dbu)}]]
    foreach new [$block getInsts] {
      if {![dict exists $before [$new getName]]} {
        lappend added $new
        [[$new findITerm X] getNet] setSigType CLOCK
        puts [format "far leaf: %s for %s, which %s clocked from %.0f um away" [$new getName] [$inst getName] \
          [$driver getName] [expr {$distance / double($dbu)}]]
      }
    }
  }
  puts "far leaf buffers: [llength $added]"
  return $added
}
