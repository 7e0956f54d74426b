source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_db $results/4_2_cts_repair.odb
read_libs

# MBIST MODE
# In MBIST port A of each FIFO SRAM runs on core_clk through the other arm of
# its clock switch, so the paths from the MBIST engine into that port exist
# in this mode alone. They are repaired against the mode's own SDC. Setup
# keeps a 0.4 ns margin, since the port of u_tx_fifo_ram in the NW corner is
# far from the host logic in the SE quadrant, and its long wires read 0.76 ns
# worse once routed and extracted (run r17).
read_constraints mbist
set_propagated_clock [all_clocks]
set_routing
set_false_path -hold -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin 0.4 -repair_tns 100 -max_utilization 70
# The repair can string rebuffer cells one after another; in run r33 it left a
# chain of 27 buf_1 cells within 20 um of each other, 3 ns of pure delay, on
# the timing loop's phase adder, which functional mode then missed by 1.3 ns
# at global route. Such chains go, as at the tree's repair, and repair runs
# again.
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.4 -repair_tns 100 -max_utilization 70
remove_buffer_chains
repair_timing -hold -hold_margin 0.15 -max_utilization 70 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 4_3_mbist_hold
