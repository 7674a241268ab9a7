# Routed netlist with supply connections, physical-only cells included
read_db $::env(DB)
write_verilog -include_pwr_gnd $::env(VERILOG)
