# Partition macros: each pipe's banks in a column on a side edge, the chunk buffer on the far edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set halo 2.0

# Find the macros
set headers {}
set transitions {}
set chunk_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set kind [$master getName]
  if {$kind eq "fakeram_256x64"} {
    lappend headers $name
  } elseif {$kind eq "fakeram_256x128" && [string match -nocase *chunk* $name]} {
    lappend chunk_buffers $name
  } elseif {$kind eq "fakeram_256x128"} {
    lappend transitions $name
  } else {
    error "macro $name of $kind has no place in the partition floorplan"
  }
}
if {[llength $headers] != 2 || [llength $transitions] != 2 || [llength $chunk_buffers] != 1} {
  error "expected 2 header banks, 2 transition banks and 1 chunk buffer, found: $headers / $transitions / $chunk_buffers"
}

# Pipe number from the instance path
proc pipe_of {name} {
  if {![regexp {pipe[^0-9]*([01])} $name -> pipe]} { error "no pipe number in $name" }
  return $pipe
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Bank columns
# The transition bank stands on the far edge and the header bank above it, so the pins' corner stays clear.
foreach pipe {0 1} {
  set header [lsearch -inline -all -regexp $headers "pipe\[^0-9\]*$pipe"]
  set transition [lsearch -inline -all -regexp $transitions "pipe\[^0-9\]*$pipe"]
  if {[llength $header] != 1 || [llength $transition] != 1} { error "pipe $pipe: header $header, transition $transition" }
  set header [lindex $header 0]
  set transition [lindex $transition 0]
  lassign [size_of $transition] width transition_height
  if {$pipe == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $width}]
    set orientation R0
  }
  place_macro -macro_name $transition -location [list $x $core_bottom] -orientation $orientation
  place_macro -macro_name $header -location [list $x [expr {$core_bottom + $transition_height + $halo}]] -orientation $orientation
}

# Chunk buffer at the middle of the far edge, pins west
set chunk [lindex $chunk_buffers 0]
lassign [size_of $chunk] width height
place_macro -macro_name $chunk -location [list [expr {($core_left + $core_right - $width) / 2}] $core_bottom] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "[$inst getName] [$inst getOrient] [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]"
  }
}
