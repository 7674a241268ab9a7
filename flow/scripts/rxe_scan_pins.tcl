# Partition pins: one row at the west end of the channel edge (north in the partition's own frame)
# The pins are vertical M5 shapes, since M4 and M6 run along that edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_edge [expr {[$die yMax] / double($dbu)}]
set pitch 0.288

# Pins start east of the west bank column and its halo
set column 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "fakeram_256x128"} {
    set column [expr {max($column, [$master getWidth] / double($dbu))}]
  }
}
set x [expr {[$core xMin] / double($dbu) + $column + 4.0}]

# West to east: clock and reset, downstream bus, upstream bus, test
set order {
  core_clk core_rst_n wake dn_valid dn_op dn_slot dn_aux dn_data dn_index
  up_ready up_valid up_data scan_en scan_in scan_out
}
set placed 0
foreach group $order {
  set bits [lsort -dictionary [lmap term [$block getBTerms] {
    set name [$term getName]
    if {$name ne $group && ![string match "$group\\\[*" $name]} continue
    set name
  }]]
  if {![llength $bits]} { error "no port $group" }
  foreach name $bits {
    place_pin -pin_name $name -layer M5 -location [list $x $top_edge] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr placed
  }
}

if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] signal pins"
}
puts "Placed $placed pins on M5 up to x = $x um"
