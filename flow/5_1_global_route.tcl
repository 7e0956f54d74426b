source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set ::clock_tree_built 1
open_stage 4_4_laser_hold
set_propagated_clock [all_clocks]
set_routing

# Clock nets, the trunk among them, stay on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# The gated clocks of the write path, the laser FIFO and the pulse SRAMs
# cross the halo above the receive FIFO's SRAM on Metal5, where the SRAM's
# edge takes part of each gcell. In run r65 six gcells there overflowed by
# one track after every congestion iteration, so global routing keeps 10%
# of Metal5 free instead of 15%. A 0.0 region adjustment over the halos
# instead raised the reported Metal4 and Metal5 resources 25-fold and
# tripled the overflow.
set_global_routing_layer_adjustment Metal5 0.10
# The laser outputs are timed at sign-off one corner at a time. In this
# two-corner session the forwarded laser_clk mixes the corners and shows
# setup misses that are not there, and repair swapped the hold delay cells
# for buffers (run r19), so neither check is repaired here.
set_false_path -setup -hold -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}]

# CLOCK CELLS
# Legalization after each repair below moves cells that sit in the way of
# new ones, the tree's among them, and global routing then routes their
# nets again among the signal routes: in run r34 a level-1 net of
# core_clk, 676 um in run r33, came out at 2,257 um, which alone added
# 0.044 mW to idle power. The cells on the tree's upper nets (the trunk,
# the feeds, the far buffers and the top two levels of each tree) therefore
# stay in place through these legalizations, so that those nets keep their
# first routes. In a rerun of r34's stage at 4 threads this held 721 cells,
# the upper nets took 90.6 mm of route guides against 92.1 mm, that net
# stayed within its pins, and setup after repair read -0.620 ns as before.
# Holding every cell that drives a clock net (1,088) read -1.710 ns.
set upper_clock_nets {^(clk_tree_[12]_net|clk_far_net|clk_trunk_net|clk_core_loads_net|clk_adc_clk_feed_net|clk_host_clk_feed_net|core_clk_core|adc_clk_core|host_clk_core)}
proc upper_clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp $::upper_clock_nets [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}
proc legalize_around_clock {} {
  set locked [upper_clock_cells]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalized with [llength $locked] clock cells in place"
}

# DIODES AT THE SRAMS
# Placed and legalized before the first global route, so that the router
# joins each one to its net beside the pin (flow/macro_diodes.tcl).
macro_diodes 5_1
legalize_around_clock

# ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Global-route parasitics are the first that see the long nets, so the
# design and timing are repaired once more, and the cells that moved are
# routed again.
# As at placement, scan_en and test_mode are freed for the electrical
# repair, so that it sees the nets that only test modes switch, such as the
# reset bypass from the rst_core_n pad on the north side (2.7 ns of slew on
# one of its nets in shift mode in run r17).
# Detailed routing lengthened nets beyond their global routes, and sign-off
# on run r17 read SRAM input slews up to 0.997 ns against 0.595 ns and a
# 448 fF load against 300 fF, so the margins are 40%.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
legalize_around_clock
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Rebuffer chains stay: removing cells from globally routed nets left their
# segments disconnected (GRT-0267), and taking out 98 of them here cost
# 0.34 ns on the interpolator paths, where at placement they had cost slack.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70 -max_buffer_percent 20
global_route -start_incremental
legalize_around_clock
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ANTENNAS
# Repair can have buffered or resized cells on the SRAMs' nets, so the
# diodes that are now missing are added first.
global_route -start_incremental
macro_diodes 5_1_repair
legalize_around_clock
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_diodes.rpt
report_macro_diodes $reports/5_1_macro_diodes.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
set timing_report $reports/5_1_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -corner slow >> $timing_report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 5_1_global_route
