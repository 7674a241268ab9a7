# Timing and area of a placed database at SS, with placement parasitics
read_db $::env(DB)
foreach lib $::env(LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set out [open $report w]
puts $out "wns [worst_slack -max] ps"
puts $out "tns [total_negative_slack -max] ps"
puts $out "hold [worst_slack -min] ps"
close $out
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
