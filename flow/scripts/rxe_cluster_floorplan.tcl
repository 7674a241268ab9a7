# Top floorplan hook: pins, scan flops, then the match port's region
source $::env(RXE_ROOT)/flow/scripts/rxe_cluster_pins.tcl
source $::env(RXE_ROOT)/flow/scripts/scan_insert.tcl

# Match port at the channel's east end
# The port's output and skid registers, and the clock gates that serve only them, are kept in the
# open stretch beside the egress pins. Both port budgets then cover a few microns of wire, and the
# die crossing falls between the egress and these registers, with a full cycle. The group is made
# after the scan swap, since the swap replaces every flop.
set region_left [expr {[$die xMax] - round($::env(RXE_MATCH_STAGE) * $dbu)}]
set region_right [[$block getCoreArea] xMax]
set region_bottom [expr {round($mouth_bottom * $dbu)}]
set region_top [expr {round($mouth_top * $dbu)}]
set region [odb::dbRegion_create $block match_port]
odb::dbBox_create $region $region_left $region_bottom $region_right $region_top
set group [odb::dbGroup_create $region match_port]

set registers 0
set gates {}
foreach inst [$block getInsts] {
  if {![string match "u_core.u_match_port.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  $group addInst $inst
  incr registers
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} { dict set gates $driver 1 }
  }
}
if {!$registers} { error "no register of u_core.u_match_port" }

# A clock gate goes along only if every register behind it is the port's
foreach gate [dict keys $gates] {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [$inst getGroup] ne $group} {
      error "[$gate getName] also clocks [$inst getName], outside the match port"
    }
  }
  $group addInst $gate
}

# Cell area of the group against the region's
set cell_area 0.0
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set region_area [expr {($region_right - $region_left) * ($region_top - $region_bottom) / double($dbu * $dbu)}]
puts [format "Match port: %d registers and %d clock gates, %.1f um2, in x %.2f to %.2f and y %.2f to %.2f um (%.1f um2)" \
  $registers [dict size $gates] $cell_area [expr {$region_left / double($dbu)}] [expr {$region_right / double($dbu)}] \
  $mouth_bottom $mouth_top $region_area]
