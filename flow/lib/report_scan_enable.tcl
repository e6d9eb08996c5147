# SCAN ENABLE TREE
# Reports the buffers between scan_en and its loads, and the largest fanout among them.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set depth 0
  set widest 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr depth
  }
  puts "scan_en tree: $buffers buffers, $depth levels, largest fanout $widest"
}
scan_enable_tree
