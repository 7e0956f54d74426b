source [file join [file dirname [info script]] common.tcl]
open_stage 3_3_repair
set_routing

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
set timing_report $reports/3_place_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -format end -corner slow >> $timing_report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

save_stage 3_4_detail_place
