# rxe_cluster scan shift mode (ps, fF)

# Both clocks from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# The chains shift with scan_en held high.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their instances get 10% in place of 5%. The
# pattern fakeram_256x* also takes the partitions' header banks (fakeram_256x64) in flat timing.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x*}]

# Port groups
set core_in [get_ports {in_valid in_data[*] in_first in_last in_bytes[*] in_flow[*] in_seq[*] match_ready}]
set core_out [get_ports {in_ready match_valid match_data[*]}]
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set scan_fabric_in [get_ports {scan_in[11]}]
set scan_fabric_out [get_ports {scan_out[11]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Tester budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay {*}$core_outside -max 3000 [concat $core_in $scan_core_in]
set_input_delay {*}$core_outside -min 0 [concat $core_in $scan_core_in]
set_output_delay {*}$core_outside -max 3000 [concat $core_out $scan_core_out]
set_output_delay {*}$core_outside -min 0 [concat $core_out $scan_core_out]

set_input_delay {*}$fabric_outside -max 3000 [concat $fabric_in $scan_fabric_in]
set_input_delay {*}$fabric_outside -min 0 [concat $fabric_in $scan_fabric_in]
set_output_delay {*}$fabric_outside -max 3000 [concat $fabric_out $scan_fabric_out]
set_output_delay {*}$fabric_outside -min 0 [concat $fabric_out $scan_fabric_out]

# Resets
# The raw resets are asynchronous and enter only the reset synchronizers, so they are bounded
# to one core period and have no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# Raw core reset into its synchronizer
set_max_delay 888.889 -ignore_clock_latency -from [get_ports core_rst_n]
# Raw core reset, asynchronous: no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# Raw fabric reset into its synchronizer
set_max_delay 888.889 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Raw fabric reset, asynchronous: no hold relation to fabric_clk
set_false_path -hold -from [get_ports fabric_rst_n]

# Crossings
# The two clocks stay asynchronous in shift; crossings keep the functional bound of one core period.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound from the fabric side into core_clk
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation; the synchronizers and the handshake stand for it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Asynchronous clocks have no hold relation, fabric to core
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
