# Layout database to DEF and Verilog, for the open tools and the checks
read_db $::env(DB)
write_def $::env(DEF)
if {[info exists ::env(VERILOG)]} { write_verilog $::env(VERILOG) }
