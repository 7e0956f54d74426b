source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
# The filled database, or the ECO round's when the Makefile passes it
open_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_1_fill"}]
set_propagated_clock [all_clocks]
global_connect

# VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# REPORTS
set timing_report $reports/6_final_timing.rpt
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
report_design_area

save_stage 6_2_final
