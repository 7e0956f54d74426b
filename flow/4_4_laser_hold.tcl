source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_db $results/4_3_mbist_hold.odb

# LASER OUTPUTS
# laser_clk leaves through an output pad like the data, but its rising edge
# takes about 0.5 ns longer there than a falling data bit, which eats the
# hold margin at the driver. The forwarded clock's latency mixes corners in
# a session that holds two, so these outputs are repaired with the fast
# corner alone, where hold is tightest. Their setup keeps over 0.5 ns at the
# slow corner.
read_libs fast
read_constraints func
set_propagated_clock [all_clocks]
set_routing
estimate_parasitics -placement
report_worst_slack -min -digits 3

# Repair would pad every endpoint with little hold to spare before these,
# so each output gets delay cells ahead of its pad until it has 0.35 ns.
# Routing and the ECO round took 0.24 ns of it in run r17.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 0.35
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set inserted 0
  foreach port [get_ports {laser_gate laser_lead* laser_trail* laser_level*}] {
    set pad_input [sta::find_pin u_pad_e_[string map {[ _ ] {}} [get_name $port]]/c2p]
    set slack [get_property $pad_input slack_min]
    if {$slack >= $margin} {
      continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects $pad_input] -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    set cell [expr {$margin - $slack > 0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $cell -load_pins $pad_input -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name laser_hold
    incr inserted
  }
  puts "laser hold round $round: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}] -format end
report_worst_slack -min -digits 3
report_design_area

save_stage 4_4_laser_hold
