# Scan flops and clock gate test enables, after the floorplan
# Every flop with a scan twin becomes that twin under the same name; SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Drop a tie cell or constant net once nothing reads it
proc drop_if_unread {net} {
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
  }
  if {$readers || [llength [$net getBTerms]]} return
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
}

# Flop swap
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} continue
  set name [$inst getName]
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} { error "no scan twin for $master" }
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  if {$net ne "NULL"} { drop_if_unread $net }
  incr gates
}

puts "Scan: $swapped flops swapped, $gates clock gate enables joined to scan_en"
