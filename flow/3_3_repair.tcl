source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
open_stage 3_2_scan_chains
set_routing
estimate_parasitics -placement

# RESET TREES
# Timing-driven global placement meets the library's fanout limit of 8 on the
# reset nets with chains of buf_1 cells, up to nine in series, and the placed
# database of run r37 read up to 1.39 ns of slew at their flops. Each net
# loses those buffers and is built again as a tree.
set reset_macros [macro_boxes]
set reset_drivers [reset_drivers]
foreach driver $reset_drivers {
  set buffers [lmap net [lrange [tree_nets [$driver getNet]] 1 end] {[[output_of $net] getInst] getName}]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  build_reset_tree $driver
}

# SIZING
# A tree buffer whose loads see more than reset_slew takes the next size up.
# A net whose driver is already at its largest size, or whose capacitance is
# over reset_cap, drives each load beyond half its farthest load's distance
# through a buffer halfway to it. A logic cell too weak for its loads gets a
# buffer beside it, which stops at buf_8 so that the cell, often an o21ai_1,
# keeps a light load.
# The slew limit is 0.3 ns at the slow corner less the 20% margin of
# placement repair. The capacitance limit is the library's 0.3 pF less the
# 40% margin of the repair after global routing.
# New buffers go in ahead of the swaps, because insert_buffer stops on
# parasitics that a swap has made stale (EST-0104). Every delay is found
# before any slew is read, because slews read pin by pin kept zero delay on
# buffers added in an earlier round.
set reset_slew 0.24
set reset_cap 0.18
set reset_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  sta::find_delays
  set slow_nets {}
  set long_nets {}
  foreach driver $reset_drivers {
    foreach net [tree_nets [$driver getNet]] {
      if {[net_cap $net] > $reset_cap} {
        lappend long_nets $net
      } elseif {![reset_stub $net] && [net_slew $net] > $reset_slew} {
        lappend slow_nets $net
      }
    }
  }
  set swaps {}
  foreach net $slow_nets {
    set inst [[output_of $net] getInst]
    set size [lsearch -exact $reset_sizes [[$inst getMaster] getName]]
    set largest sg13g2_buf_16
    if {[is_buffer $inst] && [reset_stub [[$inst findITerm A] getNet]]} {
      set largest sg13g2_buf_8
    }
    if {![is_buffer $inst]} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [pin_point [output_of $net]] \
        -buffer_name reset_root -net_name reset_root_net
    } elseif {$size >= 0 && $size < [lsearch -exact $reset_sizes $largest]} {
      lappend swaps $inst [lindex $reset_sizes [expr {$size + 1}]]
    } else {
      lappend long_nets $net
    }
  }
  foreach net $long_nets {
    lassign [pin_point [output_of $net]] driver_x driver_y
    set points [lmap iterm [input_loads $net] {list $iterm {*}[pin_point $iterm]}]
    set distances [lmap point $points {expr {abs([lindex $point 1] - $driver_x) + abs([lindex $point 2] - $driver_y)}}]
    set reach [expr {[tcl::mathfunc::max {*}$distances] / 2.0}]
    foreach point $points distance $distances {
      lassign $point iterm x y
      if {$distance >= $reach} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $iterm] \
          -location [off_macros [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
          -buffer_name reset_repeater -net_name reset_repeater_net
      }
    }
  }
  foreach {inst cell} $swaps {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
  set changed [expr {[llength $slow_nets] + [llength $long_nets]}]
  puts "reset trees, round $round: $changed nets resized or buffered"
  if {$changed == 0} {
    break
  }
}

# The trees keep within the limits of every later repair, so that no repair
# has cause to buffer them again. They are not marked dont_touch, because a
# dont_touch net stops the antenna repair after global routing (ODB-0373) and
# a dont_touch buffer stops repair_design (RSZ-3006).
estimate_parasitics -placement
sta::find_delays
foreach driver $reset_drivers {
  lassign [report_reset_tree $driver] slew cap
  if {$slew > $reset_slew || $cap > $reset_cap} {
    error "reset tree of [[$driver getInst] getName] exceeds $reset_slew ns or $reset_cap pF"
  }
}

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
