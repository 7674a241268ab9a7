# Netlist of a saved layout step for the equivalence check, without the tap cells
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
