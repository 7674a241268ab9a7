# Views of a partition for the top: one corner's timing model, and the abstract LEF
# One corner is loaded a session, so the fast model never takes the slow clock-to-output.
read_db $::env(DB)
foreach lib $::env(LIBS) { read_liberty $lib }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed partition is timed on its tree and extracted wires, a placed one on estimates
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  report_parasitic_annotation
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# The model holds the block's own delays; the top adds its source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(LIB)
if {[info exists ::env(LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(LEF) }
