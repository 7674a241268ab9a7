# Views of a placed partition for the top: one corner's timing model, and the abstract LEF
# One corner is loaded a session, so the fast model never takes the slow clock-to-output.
read_db $::env(DB)
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The model holds the block's own delays; the top adds its source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(LIB)
if {[info exists ::env(LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(LEF) }
