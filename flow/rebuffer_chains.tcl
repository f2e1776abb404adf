# setup repair can string single-fanout rebuffer cells along a side path and then fail on it (in run R3, ten
# sg13g2_buf_1 in a row in the packer's count unit, -4.7 ns after the clock tree); chains of three or more are
# taken out before the next round of repair
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set members [list [$inst getName]]
    set next $inst
    while 1 {
      set loads [lsearch -all -inline -not [lmap iterm [[[$next findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
      if {[llength $loads] != 1 || ![string match *rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set next [lindex $loads 0]
      lappend members [$next getName]
    }
    if {[llength $members] >= 3} {
      lappend names {*}$members
    }
  }
  # a chain is found from each of its members, so names repeat
  set names [lsort -unique $names]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "removed [llength $names] buffers of rebuffer chains"
}
