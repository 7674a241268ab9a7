# Standard-cell power of one level for each testbench workload, from the run's activity dump
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)

# Parasitics
if {$::env(ESTIMATE)} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

# Standard cells are the instances of LEF class CORE. Macros, the partitions at the top and the
# SRAMs are BLOCK and stay out, so their Liberty power never reaches the figures.
set cells {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    lappend cells [sta::find_instance [$inst getName]]
  } else {
    lappend macros [$inst getName]
  }
}

# Pins that can carry activity: every signal pin of a standard cell
set all_pins [get_pins -quiet -of_objects $cells]
set pins [llength $all_pins]

set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL) cells [llength $cells] pins $pins estimate $::env(ESTIMATE)"
foreach name $macros {
  puts $report "macro $name [[[[ord::get_db_block] findInst $name] getMaster] getName]"
}
file mkdir $::env(INSTANCE_POWER_DIR)

# One line a workload and level copy: pins annotated and power in mW. The dump holds nets only, so
# each net's activity goes to its pins (-nets). Each run's window is read alone, in dump steps.
foreach run $::env(RUNS) {
  lassign [split $run :] workload scope dump begin end copy
  unset_power_activity -pins $all_pins -input_ports [all_inputs]
  read_vcd -nets -scope $scope -begin_time $begin -end_time $end $dump
  with_output_to_variable annotation { report_activity_annotation }
  set read -1
  set unannotated -1
  foreach line [split $annotation "\n"] {
    regexp {^\s*vcd\s+(\d+)} $line -> read
    regexp {^\s*unannotated\s+(\d+)} $line -> unannotated
  }
  set internal 0.0
  set switching 0.0
  set leakage 0.0

  # Each cell's power in W, kept for the drop analysis of the full-load workload
  set keep [expr {$workload eq $::env(IR_WORKLOAD)}]
  if {$keep} { set instances [open $::env(INSTANCE_POWER_DIR)/$copy.tsv w] }
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
    if {$keep} {
      puts $instances [format "%s\t%.6e" [get_full_name $cell] [expr {$cell_internal + $cell_switching + $cell_leakage}]]
    }
  }
  if {$keep} { close $instances }
  set total [expr {($internal + $switching + $leakage) * 1e3}]
  puts $report [format "run %s copy %s scope %s read %d unannotated %d std_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.4f" \
    $workload $copy $scope $read $unannotated $total [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  puts $annotation
}
close $report
