# Netlist and placement parasitics of a saved stage, standing in for the final netlist and extraction
read_db $::env(DB)
foreach lib $::env(LIBS) { read_liberty $lib }
write_verilog $::env(NETLIST)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# No SDC is read, because the estimate leaves out ideal clock nets and nets held by case analysis.
estimate_parasitics -placement -spef_file $::env(SPEF)
