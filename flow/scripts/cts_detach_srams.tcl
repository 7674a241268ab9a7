# SRAM clock pins leave the clock net during tree building

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers that talk to them. We take their clock pins off here and hang them on leaves of the
# register tree once it is built (cts_post.tcl).
set_wire_rc -clock -layer M5

set ::rxe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  lappend ::rxe_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Detached [llength $::rxe_sram_clocks] SRAM clock pins"
