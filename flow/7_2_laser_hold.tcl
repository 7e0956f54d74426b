source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
read_db $results/7_1_eco.odb

# LASER OUTPUTS
# laser_clk is adc_clk forwarded through an output pad, and the laser data
# must hold past its edge at the board. In a session with two corners the
# forwarded clock's latency mixes them, so the ECO round leaves these
# outputs alone and this stage times them at the fast corner only, where
# hold is tightest, with the parasitics that sign-off extracted at that
# corner. Each output short of 0.3 ns gets delay cells at its pad's pin; a
# sg13g2_dlygate4sd3_1 adds at least 0.2 ns there at the fast corner. Their
# setup at the slow corner kept over 3.5 ns in run r19, which no padding
# here comes near.
read_libs fast
read_constraints func
set_propagated_clock [all_clocks]
set_routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_spef $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
report_checks -path_delay min -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}] -format end

set margin 0.3
set cell_delay 0.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set needs {}
foreach port [get_ports {laser_gate laser_lead* laser_trail* laser_level*}] {
  set pad_input [sta::find_pin u_pad_e_[string map {[ _ ] {}} [get_name $port]]/c2p]
  set slack [get_property $pad_input slack_min]
  if {![string is double -strict $slack]} {
    error "laser stage: no hold slack at [get_full_name $pad_input]"
  }
  if {$slack < $margin} {
    dict set needs [get_full_name $pad_input] [expr {int(ceil(($margin - $slack) / $cell_delay))}]
  }
}

eco_begin
set inserted 0
dict for {pin_name count} $needs {
  set pad_input [sta::find_pin $pin_name]
  lassign [[sta::sta_to_db_pin $pad_input] getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_input \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name laser_hold -net_name laser_hold_net
    incr inserted
  }
  puts "laser stage: $count delay cells before $pin_name"
}
puts "laser stage: $inserted delay cells"
eco_end 7_2

# REPORTS
# The new nets have no extracted parasitics here; sign-off times them.
report_checks -path_delay min -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}] -format end
report_design_area

save_stage 7_2_laser_hold
