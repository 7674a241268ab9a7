# rxe_scan functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is low in functional operation; the shift mode times it high.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their instances get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port groups
set clock_port [get_ports core_clk]
set reset_port [get_ports core_rst_n]
set downstream [get_ports {wake dn_valid dn_op[*] dn_slot[*] dn_aux[*] dn_data[*] dn_index[*]}]
set upstream_in [get_ports up_ready]
set upstream_out [get_ports {up_valid up_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
# The timing views are written without drivers, because the model would count the driver into every arc.
if {![info exists ::env(RXE_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Boundary budgets
# Partition ports are registered on both sides and the top owns 60% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share 533.333

set_input_delay {*}$outside -max $top_share $reset_port
set_input_delay {*}$outside -min 0 $reset_port

set_input_delay {*}$outside -max $top_share $downstream
set_input_delay {*}$outside -min 0 $downstream

set_input_delay {*}$outside -max $top_share $upstream_in
set_input_delay {*}$outside -min 0 $upstream_in
set_output_delay {*}$outside -max $top_share $upstream_out
set_output_delay {*}$outside -min 0 $upstream_out

set_input_delay {*}$outside -max $top_share $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $top_share $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
