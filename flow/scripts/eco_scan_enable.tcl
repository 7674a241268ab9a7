# scan_en on a routed level: its tree, kept from the repairs that took it for a constant, is
# repaired here for slew on the routed wires, with scan_en free so that its slews are seen

set scan_nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  set net [lindex $scan_nets $index]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    [$iterm getInst] setDoNotTouch 0
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend scan_nets [$out getNet] }
    }
  }
}
unset_case_analysis [get_ports scan_en]
puts "scan_en tree: [llength $scan_nets] nets free for the ECO"
