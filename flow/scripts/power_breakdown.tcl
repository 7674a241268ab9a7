# Standard-cell power of one level by cell, with its kind and clock branch, for each workload
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Clock network from every clock source port. A branch starts at each gate instantiated in the RTL
# (u_icg of the clock-gate wrapper); gates inferred by synthesis stay in their parent's branch.
array set kind {}
array set branch {}
array set clock_pin {}
array set gate {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [list [$bterm getNet] "[get_full_name $source] root" -]
    }
  }
}
array set seen {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net net_branch net_gate
  set pending [lrange $pending 1 end]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind($name) macro
      set branch($name) $net_branch
      set gate($name) $net_gate
      continue
    }
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set kind($name) clock_gate
      set branch($name) $net_branch
      set gate($name) $net_gate
      set next_branch $net_branch
      if {[string match *.u_icg $name]} { set next_branch [string range $name 0 end-6] }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] $next_branch $name] }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      set kind($name) register
      set branch($name) $net_branch
      set gate($name) $net_gate
      set clock_pin($name) [[$iterm getMTerm] getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set kind($name) clock_buffer
      set branch($name) $net_branch
      set gate($name) $net_gate
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] $net_branch $net_gate] }
      }
    }
  }
}

# Standard cells, and the data pins of every register, whose activity is zeroed to leave the clock
# pin's share of a register's internal power
set cells {}
set names {}
set registers {}
set register_names {}
set data_pins {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set name [$inst getName]
  set cell [sta::find_instance $name]
  lappend cells $cell
  lappend names $name
  if {![info exists kind($name)]} {
    if {[[$inst getMaster] isSequential]} {
      set kind($name) other_sequential
    } else {
      set kind($name) combinational
    }
    set branch($name) -
    set gate($name) -
  }
  if {[info exists clock_pin($name)]} {
    lappend registers $cell
    lappend register_names $name
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne $clock_pin($name)} { lappend data_pins $pin }
    }
  }
}
set all_pins [get_pins -quiet -of_objects $cells]
puts "cells [llength $cells] registers [llength $registers] clocked nets [array size seen]"

# One file a workload: instance, master, kind, branch, nearest gate above, internal, switching and leakage in W, and for
# a register the internal power of its clock pin alone
foreach run $::env(RUNS) {
  lassign [split $run :] workload scope dump begin end copy
  unset_power_activity -pins $all_pins -input_ports [all_inputs]
  read_vcd -nets -scope $scope -begin_time $begin -end_time $end $dump
  report_activity_annotation
  array unset power
  foreach cell $cells name $names {
    set power($name) [sta::instance_power $cell [sta::cmd_scene]]
  }
  set_power_activity -pins $data_pins -activity 0 -duty 0
  array unset clock_share
  foreach cell $registers name $register_names {
    set clock_share($name) [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
  }
  set out [open $::env(OUT_DIR)/$workload.$copy.tsv w]
  foreach cell $cells name $names {
    set share [expr {[info exists clock_share($name)] ? $clock_share($name) : 0.0}]
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name [get_property $cell ref_name] $kind($name) \
      $branch($name) $gate($name) {*}[lrange $power($name) 0 2] $share]
  }
  close $out
}
