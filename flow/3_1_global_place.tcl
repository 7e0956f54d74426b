source [file join [file dirname [info script]] common.tcl]
open_stage 2_4_pdn
set_routing

global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_1_global_place
