source [file join [file dirname [info script]] common.tcl]
open_stage 3_2_scan_chains
set_routing
estimate_parasitics -placement

# ELECTRICAL
# The mode holds scan_en and test_mode by case analysis, which would leave
# their nets to every scan flop and clock gate unbuffered, so repair sees them
# switching.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP
# Placement parasitics read the long read-path stages about 0.85 ns better
# than global routing does, so repair works to a 0.6 ns margin.
repair_timing -setup -setup_margin 0.6 -repair_tns 100 -max_utilization 70
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.6 -repair_tns 100 -max_utilization 70
remove_buffer_chains

report_design_area
report_worst_slack -max
report_tns

save_stage 3_3_repair
