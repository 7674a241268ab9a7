# Top pins: ingress south of the flow table and clocks, resets, test and AHB north of it on the west edge;
# match records on the east edge at the channel's end. M4 and M6 alternate along each edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Partition height from its LEF, which the floorplan of the rows follows
set partition_height 0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster rxe_scan]
  if {$master ne "NULL"} { set partition_height [expr {[$master getHeight] / double($dbu)}] }
}
if {!$partition_height} { error "no rxe_scan master" }
set mouth_bottom [expr {$core_bottom + $partition_height}]
set mouth_top [expr {$mouth_bottom + $::env(RXE_CHANNEL)}]
set middle [expr {($mouth_bottom + $mouth_top) / 2}]
set flow_table_half 84.0

proc bits_of {block group} {
  lsort -dictionary [lmap term [$block getBTerms] {
    set name [$term getName]
    if {$name ne $group && ![string match "$group\\\[*" $name]} continue
    set name
  }]
}

# Pins of the groups, one after another from y in steps of step (negative: downwards)
proc place_row {block groups x y step} {
  set layers {M4 M6}
  set count 0
  foreach group $groups {
    set bits [bits_of $block $group]
    if {![llength $bits]} { error "no port $group" }
    foreach name $bits {
      place_pin -pin_name $name -layer [lindex $layers [expr {$count % 2}]] -location [list $x $y] -force_to_die_boundary
      set y [expr {$y + $step}]
      incr count
    }
  }
  return $count
}

set step 0.288
set placed 0
incr placed [place_row $block {in_valid in_ready in_first in_last in_bytes in_flow in_seq in_data} \
  $west [expr {$middle - $flow_table_half - 4.0}] -$step]
incr placed [place_row $block {core_clk core_rst_n fabric_clk fabric_rst_n scan_en scan_in scan_out
  ahb_hsel ahb_hready ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata} \
  $west [expr {$middle + $flow_table_half + 4.0}] $step]

# Egress fills the channel's east end from its middle outwards
set egress [concat [bits_of $block match_valid] [bits_of $block match_ready] [bits_of $block match_data]]
set pitch [expr {($mouth_top - $mouth_bottom - 1.0) / [llength $egress]}]
set y [expr {$mouth_bottom + 0.5 + $pitch / 2}]
set count 0
foreach name $egress {
  place_pin -pin_name $name -layer [lindex {M4 M6} [expr {$count % 2}]] -location [list $east $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
  incr count
}
incr placed $count

if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] signal pins"
}
puts "Placed $placed pins, egress at a pitch of [format %.3f $pitch] um"
