# Flat timing of the cluster with every partition copy inside it, one corner a session

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "flat timing $::env(CORNER): FAILED ([llength $::failures] faults)"
    exit 1
  }
  puts "flat timing $::env(CORNER): passed"
  exit 0
}

# Placement estimates stand in for extraction only when asked for, and say so on every summary line.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set label [expr {$estimate ? "ESTIMATE (placement parasitics, not extracted)" : "extracted"}]
if {$estimate} {
  puts "ESTIMATE: the SPEF files are placement estimates of the placed netlists, not extraction."
  puts "ESTIMATE: before the clock tree, latency and skew are those of an unbuffered clock."
  puts "ESTIMATE: these figures judge nothing, and the check proper needs the final files."
}

# Inputs
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![file readable $::env($name)]} { fail "$name $::env($name) is missing" }
}
if {[llength $failures]} { finish }
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Libraries and netlists
# The cell LEFs give the tap, fill and decap cells, which have no Liberty view.
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
if {[catch {link_design -hier $::env(TOP)} message]} {
  fail "link of $::env(TOP): $message"
  finish
}

# Leaf cells without a timing model
set physical {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr physical $master
  } else {
    fail "instance [get_full_name $cell] ($master) has no timing model"
  }
}
puts "physical-only cells, untimed: [expr {[dict size $physical] ? $physical : "none"}]"

# Partition copies
# Linking with hierarchy gives every copy but the first a module of its own, named for the instance.
set copies {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in [list $::env(PARTITION) $::env(PARTITION)_$name]} { lappend copies $name }
}
if {![llength $copies]} {
  fail "no instance of $::env(PARTITION) in $::env(TOP)"
  finish
}
puts "partition copies: [lsort $copies]"

# Parasitics: the top's own nets, then each copy's from the partition's file
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# Drivers without parasitics
# A driver whose net has no load (a spare adder output, an unread input) has nothing to time.
proc load_count {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}

with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set stream [open $report_dir/annotation.rpt w]
puts $stream $text
close $stream
set unannotated 0
set unloaded 0
set reading 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set reading 1
    set listed $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set reading 0
    if {$count > 0} { fail "$count drivers are only partly annotated" }
    continue
  }
  if {!$reading || [string trim $line] eq ""} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} {
    fail "unannotated driver $name not found"
    incr unannotated
    continue
  }
  if {[load_count $pin] == 0} {
    incr unloaded
  } else {
    incr unannotated
    if {$unannotated <= 20} { fail "driver $name has no parasitics" }
  }
}
if {![info exists listed] || $listed != $unannotated + $unloaded} { fail "annotation report not parsed ($report_dir/annotation.rpt)" }
if {$unannotated > 20} { fail "[expr {$unannotated - 20}] more drivers without parasitics ($report_dir/annotation.rpt)" }
puts "drivers without parasitics: $unannotated with loads, $unloaded without"

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "setup WNS %.1f ps, TNS %.1f ps (%s)" $setup_wns $setup_tns $label]
puts [format "hold WNS %.1f ps, TNS %.1f ps (%s)" $hold_wns $hold_tns $label]
if {$setup_wns < 0} { fail [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns] }
if {$hold_wns < 0} { fail [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns] }
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/hold.rpt

# Clock arrival at every register and SRAM clock pin of core_clk
# Arrivals carry the 5% derate of the SDC, so late and early are each spread on their own. They are
# read from report_arrival, because the pin properties leave out a latency that the SDC sets on a pin.
set clock [get_clocks $::env(CLOCK)]
set sinks [all_registers -edge_triggered -clock_pins -rise_clock $clock]
set every [all_registers -edge_triggered -clock_pins -clock $clock]
if {[llength $every] != [llength $sinks]} {
  fail "[expr {[llength $every] - [llength $sinks]}] sinks of $::env(CLOCK) take the falling edge, which this check does not measure"
}
if {![llength $sinks]} {
  fail "no register clock pin on $::env(CLOCK)"
  finish
}
set pattern "\\($::env(CLOCK) \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
set stream [open $report_dir/latency.rpt w]
set late_min {}
set late_max {}
set early_min {}
set early_max {}
set macros 0
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp $pattern $text -> early late]} {
    if {[incr unclocked] <= 10} { fail "no rising $::env(CLOCK) arrival at $name: [string trim $text]" }
    continue
  }
  puts $stream [format "%.2f %.2f %s" $early $late $name]
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} { incr macros }
  if {$late_min eq "" || $late < [lindex $late_min 0]} { set late_min [list $late $name] }
  if {$late_max eq "" || $late > [lindex $late_max 0]} { set late_max [list $late $name] }
  if {$early_min eq "" || $early < [lindex $early_min 0]} { set early_min [list $early $name] }
  if {$early_max eq "" || $early > [lindex $early_max 0]} { set early_max [list $early $name] }
}
close $stream
if {$unclocked > 10} { fail "[expr {$unclocked - 10}] more sinks without a rising $::env(CLOCK) arrival" }
if {$late_min eq ""} { finish }
set late_spread [expr {[lindex $late_max 0] - [lindex $late_min 0]}]
set early_spread [expr {[lindex $early_max 0] - [lindex $early_min 0]}]
set skew [expr {max($late_spread, $early_spread)}]
puts "$::env(CLOCK) sinks: [llength $sinks] clock pins, $macros of them on SRAMs"
puts [format "late latency %.1f to %.1f ps (%s to %s)" [lindex $late_min 0] [lindex $late_max 0] \
  [lindex $late_min 1] [lindex $late_max 1]]
puts [format "early latency %.1f to %.1f ps (%s to %s)" [lindex $early_min 0] [lindex $early_max 0] \
  [lindex $early_min 1] [lindex $early_max 1]]
puts [format "skew across the hierarchy %.1f ps, limit %s ps (%s)" $skew $::env(SKEW_LIMIT) $label]
if {$skew > $::env(SKEW_LIMIT)} { fail [format "skew %.1f ps over %s ps" $skew $::env(SKEW_LIMIT)] }

# Skew between launch and capture of timed paths, uncertainty and CRPR included
set text ""
foreach command [list "report_clock_skew -setup" "report_clock_skew -hold" report_clock_latency] {
  with_output_to_variable part [list {*}$command -clock $clock -digits 1]
  append text $part \n
}
set stream [open $report_dir/path_skew.rpt w]
puts $stream $text
close $stream
set path_skew {}
foreach line [split $text \n] {
  if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line -> value check]} { dict set path_skew $check $value }
}
if {[dict size $path_skew] != 2} {
  fail "path skew report not parsed ($report_dir/path_skew.rpt)"
} else {
  puts [format "path skew, launch against capture: setup %s ps, hold %s ps (%s)" \
    [dict get $path_skew setup] [dict get $path_skew hold] $label]
}

# Root clock gates: setup slack of each late enable, and the gate's delay from CLK to GCLK
set stream [open $report_dir/root_gates.rpt w]
set gates 0
foreach cell [get_cells -hierarchical -quiet *u_icg] {
  set name [get_full_name $cell]
  set enable [get_pins -quiet $name/ENA]
  if {![llength $enable]} { fail "root gate $name has no ENA pin"; continue }
  set slack [get_property $enable slack_max]
  set arrivals {}
  foreach pin_name {CLK GCLK} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name/$pin_name]]
    if {![regexp $pattern $text -> early late]} { set late nan }
    lappend arrivals $late
  }
  incr gates
  set line [format "%8.1f ps  clock %6.1f to %6.1f ps  %s" [expr {$slack * 1.0}] {*}$arrivals $name]
  puts $stream $line
  puts "root gate $line"
}
close $stream
if {!$gates} { fail "no root clock gate (u_icg) found" }

# Worst path of each interface at its ports, for the integration notes
# Groups hold inputs (paths from the ports) and outputs (paths to them) apart, and a group whose
# ports have no timed path prints "none".
set port_groups {
  "in_* inputs"           from {in_valid in_data* in_first in_last in_bytes* in_flow* in_seq*}
  "in_ready"              to   {in_ready}
  "match_ready"           from {match_ready}
  "match_valid, match_data" to {match_valid match_data*}
  "ahb_* inputs"          from {ahb_*}
  "ahb_* outputs"         to   {ahb_hreadyout ahb_hresp ahb_hrdata*}
  "scan_in[0:10]"         from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
  "scan_out[0:10]"        to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}
  "scan_in[11]"           from {scan_in[11]}
  "scan_out[11]"          to   {scan_out[11]}
  "scan_en"               from {scan_en}
  "core_rst_n, fabric_rst_n" from {core_rst_n fabric_rst_n}
}
set stream [open $report_dir/ports.rpt w]
foreach {group side patterns} $port_groups {
  set ports {}
  foreach pattern $patterns {
    if {$side eq "from"} {
      set found [get_ports -quiet $pattern -filter "direction == input"]
    } else {
      set found [get_ports -quiet $pattern -filter "direction == output"]
    }
    if {![llength $found]} { fail "port group $group: no port matches $pattern" }
    lappend ports {*}$found
  }
  set line "port group \"$group\""
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      append line " $check none"
      continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish_pin [get_full_name [get_property $end endpoint]]
    append line [format " %s %.1f ps (%s to %s)" $check [expr {[get_property $end slack] * 1.0}] $start $finish_pin]
  }
  puts $stream $line
  puts $line
}
close $stream

finish
