source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 5_1_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ROUTE
set route_args [list -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Wires that the router made longer than the global route can break the
# ratio again. Each repair costs another detailed route.
for {set round 1} {$round <= 2 && [check_antennas -report_file $reports/5_2_antennas.rpt] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_antennas.rpt

# REPORTS
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set file [open $reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detailed route: $violations DRC violations"
report_design_area

save_stage 5_2_detail_route
