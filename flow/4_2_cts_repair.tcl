source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 4_1_cts
source $project_root/flow/scan_reorder.tcl
reorder_scan_chains
set_propagated_clock [all_clocks]
set_routing
estimate_parasitics -placement

# The laser outputs are timed against laser_clk, adc_clk forwarded through its
# output pad. With both corners loaded, that clock takes the slow latency
# against fast data, and hold repair would pad outputs that meet hold at each
# corner alone. Their hold is left to sign-off, which loads one corner at a
# time.
set_false_path -hold -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ELECTRICAL
repair_design -slew_margin 20 -cap_margin 20

# SETUP AND HOLD
# Global-route parasitics read the long read-path nets worse than placement
# does, so setup is repaired to a margin.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70
remove_buffer_chains
repair_timing -hold -hold_margin 0.1 -max_utilization 70 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
set timing_report $reports/4_cts_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_clock_skew -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -corner slow >> $timing_report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 4_2_cts_repair
