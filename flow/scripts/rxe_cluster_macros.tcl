# Top macros: the spine on the west, the partitions east of it in two rows around the channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set spine $::env(RXE_SPINE_WIDTH)
set channel $::env(RXE_CHANNEL)
set halo 2.0

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Find the macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict lappend found [$master getName] $inst
}
foreach {kind count} {rxe_scan 4 fakeram7_2048x39 1 fakeram7_256x256 1 fakeram_256x128 1} {
  if {![dict exists $found $kind] || [llength [dict get $found $kind]] != $count} { error "expected $count $kind" }
}

# Partitions: south row R0, north row MX, so every partition's pins face the channel
set partitions [dict get $found rxe_scan]
lassign [size_of [lindex $partitions 0]] width height
set rows {u_scan0 {0 0 R0} u_scan1 {1 0 R0} u_scan2 {0 1 MX} u_scan3 {1 1 MX}}
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $rows $name]} { error "partition $name has no place in the floorplan" }
  lassign [dict get $rows $name] column row orientation
  set x [expr {$left + $spine + $column * $width}]
  set y [expr {$bottom + $row * ($height + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set mouth_bottom [expr {$bottom + $height}]
set mouth_top [expr {$mouth_bottom + $channel}]

# Channel: logic stays in the spine, so the channel's tracks serve the buses; repair may still put
# repeaters there. The last stretch at the east end stays open for the match port's region.
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set channel_left [expr {$left + $spine}]
set channel_right [expr {$die_right - $::env(RXE_MATCH_STAGE)}]
set blockage [odb::dbBlockage_create $block \
  [expr {round($channel_left * $dbu)}] [expr {round($mouth_bottom * $dbu)}] \
  [expr {round($channel_right * $dbu)}] [expr {round($mouth_top * $dbu)}]]
$blockage setSoft

# Flow table on the west side of the spine, mirrored so its pins face east, centred on the channel mouth
set flow_table [lindex [dict get $found fakeram7_2048x39] 0]
lassign [size_of $flow_table] width height
set y [expr {($mouth_bottom + $mouth_top - $height) / 2}]
place_macro -macro_name [$flow_table getName] -location [list $left $y] -orientation MY

# Held-chunk buffer north of the channel mouth and gap table south of it, on the spine's east side, pins west
set east [expr {$left + $spine - $halo}]
set held [lindex [dict get $found fakeram7_256x256] 0]
lassign [size_of $held] width height
place_macro -macro_name [$held getName] -location [list [expr {$east - $width}] [expr {$mouth_top + $halo}]] -orientation R0
set gap [lindex [dict get $found fakeram_256x128] 0]
lassign [size_of $gap] width height
place_macro -macro_name [$gap getName] -location [list [expr {$east - $width}] [expr {$mouth_bottom - $halo - $height}]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "%-45s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
