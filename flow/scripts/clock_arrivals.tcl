# Clock arrival at the top's registers and at its port registers, one corner a session

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

proc finish {} {
  if {$::failures} {
    puts "clock arrivals $::env(CORNER): FAILED ($::failures faults)"
    exit 1
  }
  puts "clock arrivals $::env(CORNER): done"
  exit 0
}

# Inputs
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}
if {$failures} { finish }

# Routed top, the partitions and SRAMs by their models
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
foreach lib $::env(LIBS) { read_liberty $lib }
read_spef $::env(SPEF)

# Functional constraints on the built tree
# The SDC resolves its port budgets against the mean arrival only once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# Blocks of the layout: the SRAMs and the partition copies
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}

# Early and late arrival of a clock's rising edge at a clock pin, with the SDC's derates. They are
# read from report_arrival, as in flat timing, because the pin properties leave out a latency that
# the SDC sets on a pin.
proc arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return {} }
  list $early $late
}

# Sinks of each clock
# A sink is the clock pin of an edge-triggered register of the top. The SRAMs and the partition
# copies are left out, as are the clock gates, which all_registers -edge_triggered does not list.
# Each sink counts midway between its early and late arrival, which is how the constraints' mean
# is taken.
set sinks {}
set clock_pins {}
foreach clock_name $::env(CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    fail "no clock $clock_name in $::env(SDC)"
    continue
  }
  set rising [all_registers -edge_triggered -clock_pins -rise_clock $clock]
  set every [all_registers -edge_triggered -clock_pins -clock $clock]
  if {[llength $every] != [llength $rising]} {
    fail "[expr {[llength $every] - [llength $rising]}] registers of $clock_name take the falling edge"
  }
  set unclocked 0
  dict set sinks $clock_name {}
  foreach pin $rising {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $blocks} continue
    set times [arrival $pin $clock_name]
    if {![llength $times]} {
      if {[incr unclocked] <= 5} { fail "no rising $clock_name arrival at [get_full_name $pin]" }
      continue
    }
    dict set sinks $clock_name [get_full_name $pin] $times
    dict set clock_pins [get_full_name $cell] [get_full_name $pin]
  }
  if {$unclocked > 5} { fail "[expr {$unclocked - 5}] more sinks of $clock_name without an arrival" }
}

# Mean arrival, checked against the SDC helper that the port budgets count from
dict for {clock_name registers} $sinks {
  if {![dict size $registers]} {
    fail "$clock_name reaches no register of the top"
    continue
  }
  set middle 0.0
  foreach {early late} [concat {*}[dict values $registers]] { set middle [expr {$middle + ($early + $late) / 2.0}] }
  set mean [expr {$middle / [dict size $registers]}]
  set budget_mean [mean_clock_arrival $clock_name]
  puts [format "%s at %s: mean arrival %.1f ps over %d register clock pins" \
    $clock_name $::env(CORNER) $mean [dict size $registers]]
  if {abs($mean - $budget_mean) > 0.05} {
    fail [format "%s: mean %.2f ps differs from the constraints' mean_clock_arrival %.2f ps" $clock_name $mean $budget_mean]
  }
}

# Port registers
# Those that capture a timed path from a functional input or launch one to a functional output, as
# the flat timing's port groups have them. Scan, reset and clock ports are left out. A clock gate
# whose enable comes from a port counts too, with the arrival at its clock pin, as the integration
# notes count it. The SRAMs and partitions are left out.
set functional_inputs {in_valid in_data* in_first in_last in_bytes* in_flow* in_seq* match_ready ahb_*}
set functional_outputs {in_ready match_valid match_data* ahb_hreadyout ahb_hresp ahb_hrdata*}
set inputs {}
foreach pattern $functional_inputs {
  set found [get_ports -quiet $pattern -filter "direction == input"]
  if {![llength $found]} { fail "no input port matches $pattern" }
  lappend inputs {*}$found
}
set outputs {}
foreach pattern $functional_outputs {
  set found [get_ports -quiet $pattern -filter "direction == output"]
  if {![llength $found]} { fail "no output port matches $pattern" }
  lappend outputs {*}$found
}

# {clock pin name: clock name}
set port_pins {}
proc add_port_pin {pin clock} {
  if {$pin eq "NULL" || ![llength $pin] || $clock eq "NULL" || ![llength $clock]} return
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || [get_property $cell ref_name] in $::blocks} return
  dict set ::port_pins [get_full_name $pin] [get_name $clock]
}

set limit 10000
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -from $inputs -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    add_port_pin [get_property $path endpoint_clock_pin] [get_property $path endpoint_clock]
  }
  set per_output {}
  foreach path [find_timing_paths -path_delay $delay -to $outputs -group_path_count 1000000 \
    -endpoint_path_count $limit -unique_paths_to_endpoint] {
    dict incr per_output [get_full_name [get_property $path endpoint]]
    # A path to an output starts at the register's output pin.
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {![llength $cell]} continue
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} {
      add_port_pin [get_pins [dict get $clock_pins $name]] [get_property $path startpoint_clock]
    } elseif {[get_property $cell ref_name] ni $blocks} {
      fail "path to [get_full_name [get_property $path endpoint]] starts at $name, which is no register"
    }
  }
  dict for {port count} $per_output {
    if {$count >= $limit} { fail "$port has $limit or more paths, so its registers may be incomplete" }
  }
}

foreach clock_name [dict keys $sinks] {
  set lates {}
  set gates 0
  dict for {name port_clock} $port_pins {
    if {$port_clock ne $clock_name} continue
    if {![dict exists $sinks $clock_name $name]} {
      set times [arrival [get_pins $name] $clock_name]
      if {![llength $times]} {
        fail "no rising $clock_name arrival at port register $name"
        continue
      }
      incr gates
    } else {
      set times [dict get $sinks $clock_name $name]
    }
    lappend lates [lindex $times 1]
  }
  if {![llength $lates]} {
    fail "$clock_name clocks no port register"
    continue
  }
  puts [format "%s at %s: %d port registers, late arrival %.1f to %.1f ps (%d of them clock gates)" \
    $clock_name $::env(CORNER) [llength $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $gates]
}

finish
