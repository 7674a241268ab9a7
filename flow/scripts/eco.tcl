# Timing ECO on the routed database, before fill: repair on extracted wires, reroute, extract again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(RXE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(RXE_ECO_PRE_TCL)]} {
  foreach script $::env(RXE_ECO_PRE_TCL) {
    source $script
  }
}

# Inputs in RXE_ECO_HOLD_INPUTS get a hold budget RXE_ECO_INPUT_HOLD_MARGIN below the constraints'
# for this repair only. Flat timing counts port budgets from a mean clock arrival that takes in the
# partitions' registers, which is earlier than this level's own.
if {[info exists ::env(RXE_ECO_HOLD_INPUTS)]} {
  set_input_delay {*}[at_mean_arrival $::env(RXE_ECO_HOLD_CLOCK)] -min [expr {-$::env(RXE_ECO_INPUT_HOLD_MARGIN)}] \
    [get_ports $::env(RXE_ECO_HOLD_INPUTS)]
}

# The margins cover what flat timing across the hierarchy reads worse than this level alone.
# RXE_ECO_NARROW_MISS lets a narrow miss close by moving clocks of late registers.
set eco_args [list -setup_margin $::env(RXE_ECO_SETUP_MARGIN) -hold_margin $::env(RXE_ECO_HOLD_MARGIN)]
if {[info exists ::env(RXE_ECO_NARROW_MISS)] && $::env(RXE_ECO_NARROW_MISS)} {
  lappend eco_args -all_gains -more_rounds
}
repair_routed_timing {*}$eco_args -extract_args "-ext_model_file $::env(RCX_RULES)"

report_worst_slack -max
report_worst_slack -min
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
