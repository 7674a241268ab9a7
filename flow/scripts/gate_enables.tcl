# Setup and hold slack at the enable of every clock gate instantiated in the RTL, and its clock arrival
read_db $::env(DB)
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(REPORT) w]
puts $out [format "%-60s %10s %10s %10s" gate setup_ps hold_ps clock_ps]
set names {}
foreach pin [get_pins -hierarchical *u_icg/ENA] { lappend names [get_full_name $pin] }
foreach name [lsort $names] {
  set pin [get_pins $name]
  set gate [string range $name 0 end-4]
  set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
  puts $out [format "%-60s %10.1f %10.1f %10.1f" $gate [get_property $pin slack_max] [get_property $pin slack_min] $arrival]
}
close $out
if {[llength $names] == 0} {
  puts "ERROR no clock gate enables found"
  exit 1
}
