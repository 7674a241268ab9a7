# Read back a level's hand-off LEF and Liberty, and compare their ports
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set cell $::env(CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} { error "$::env(LEF) has no macro $cell" }
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "$cell: [$master getType], $width x $height um"

# Signal pins of the abstract
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend lef_pins [$term getName] }
}
set lef_pins [lsort $lef_pins]

# Each model must have exactly those pins, buses counted by bit
foreach lib $::env(LIBS) {
  read_liberty $lib
  set library [file rootname [file tail $lib]]
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {$lib_cell eq ""} { error "$lib has no cell $cell in library $library" }
  set names [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} { lappend bits $name }
  }
  set bits [lsort $bits]
  if {$bits ne $lef_pins} {
    error "$lib: pins differ from $::env(LEF) ([llength $bits] against [llength $lef_pins])"
  }
  puts "$library: [llength $bits] pins, as in the abstract"
}
