# Top floorplan hook: pins, then scan flops
source $::env(RXE_ROOT)/flow/scripts/rxe_cluster_pins.tcl
source $::env(RXE_ROOT)/flow/scripts/scan_insert.tcl
