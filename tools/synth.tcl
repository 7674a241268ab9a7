# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/flow.mk sets.
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "synth.tcl: $name is not set" }
  return [string trim $::env($name)]
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
file mkdir $out

set_thread_count [need SYNTH_THREADS]

# Libraries
# The first Vt named gives the flops; the macros come last because the first file sets the units.
read_liberty {*}[need SYNTH_LIBS]
read_lef -tech [need SYNTH_TECH_LEF]
read_lef -library {*}[need SYNTH_LEFS]

# Flops without a scan twin are barred: the layout swaps every flop for its scan flop after the floorplan.
set_dont_use [need SYNTH_DONT_USE]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# Registers keep their names and count, so that the sign-off RTL check and eqcheck pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register enables; their SE pins are joined to scan_en by the scan step.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Design
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
}
read_rtl -top $top -include [need SYNTH_INCLUDE] {*}$boxes {*}[need SYNTH_SOURCES]
read_sdc -read_dir /opt/signoff [need SYNTH_SDC]

# The top builds at the highest effort, which takes about four times as long and keeps it inside its cell limit.
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && [string trim $::env(SYNTH_EFFORT)] ne ""} { set effort [string trim $::env(SYNTH_EFFORT)] }
synthesize -effort $effort -stages $out/stages

# Results
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/$top.registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
