source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
# The third round (flow/7_4_retrim.tcl) runs this script again on this
# round's database, with its own names for input, output and parasitics.
if {![info exists ::trim_stage]} {
  set ::trim_stage 7_3
  set ::trim_input 7_2_laser_hold
  set ::trim_output 7_3_trim
  set ::trim_parasitics $::env(TRIM_PARASITICS)
}
read_db $results/$::trim_input.odb

# SECOND ROUND
# The first round's repairs are timed on nets that the resizer has stripped
# of their extracted parasitics, so the delay cells that its hold repair
# adds hold more than they need, and can cost setup: in run r24 two of them
# (0.70 and 1.03 ns at the slow corner) sat on the register read-back path
# into u_coef_ram[0], which missed setup by 0.086 ns, while sign-off's
# parasitics of that layout gave them 0.33 and 0.61 ns of hold slack at the
# fast corner in every mode. This round starts from the parasitics that
# sign-off extracted from the first round's final views, so every net it
# reads has its wires, and it makes only moves that keep them: a cell
# swapped for another of the same pins keeps its nets' extracted
# parasitics in the session (the pin capacitance changes, the wire stays),
# so each move is timed as sign-off will time it, and kept only where it
# helps. Pin swaps, clones and new buffers make nets that the session times
# without wires: in trials on run r24's database, repair_timing with pin
# swaps read +0.100 and +0.177 ns on the farrow paths, which sign-off then
# read at -0.015 and -0.074 ns, while sizing alone read -0.024 ns both in
# the round and at sign-off.
eco_scenes $::trim_parasitics
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set setup_margin 0.05
set hold_margin 0.1

# The output pins along the data part of each path within the setup margin,
# in path order, with the path's endpoint.
proc failing_paths {margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set outputs {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_property $pin direction] eq "output" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend outputs $pin
      }
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] $outputs]
  }
  return $paths
}

# The state that a move is judged by: worst setup slack, total negative
# setup slack and worst hold slack over every scene.
proc timing_state {} {
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# A move is kept if the endpoint gains at least $min_gain, neither the worst
# setup slack nor the total negative slack gets worse, and hold keeps its
# margin or, where it had less, does not lose more. Routing a moved cell's
# nets again moves its neighbours' wires too: in a trial on run r24's
# database ten sizes that the round timed at +0.046 ns on a farrow path,
# most of them worth 1 to 3 ps, left it 0.025 ns worse at sign-off, so a
# move must gain 10 ps.
# With a floor, the worst setup slack may fall as far as the floor where it
# was above it.
set min_gain 0.010
proc move_helps {endpoint before_slack before_state after_state {wns_floor ""}} {
  global min_gain
  global hold_margin
  lassign $before_state wns tns whs
  lassign $after_state new_wns new_tns new_whs
  set slack [get_property [get_pins $endpoint] slack_max]
  set wns_bound [expr {$wns_floor eq "" ? $wns : min($wns, $wns_floor)}]
  return [expr {$slack > $before_slack + $min_gain && $new_wns >= $wns_bound - 0.0005 && $new_tns >= $tns - 0.0005
                && $new_whs >= min($whs, $hold_margin) - 0.0005}]
}

eco_begin

# SHORTER HOLD CELLS
# Each hold cell (a delay cell or buffer that a hold repair named hold*) on
# a path within the setup margin is swapped for the shortest cell of the
# list with which every path through it keeps the hold margin in every
# scene.
set shorter {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set candidates {}
foreach path [failing_paths $setup_margin] {
  foreach pin [lindex $path 1] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^hold\d+$} [$inst getName]] && [lsearch -exact $shorter $master] > 0
        && [lsearch -exact $candidates [$inst getName]] < 0} {
      lappend candidates [$inst getName]
    }
  }
}
puts "trim: [llength $candidates] hold cells on paths within $setup_margin ns of setup"
set swapped 0
foreach name $candidates {
  set master [[[$block findInst $name] getMaster] getName]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set before [get_property $output slack_min]
  set setup_before [get_property $output slack_max]
  foreach cell [lrange $shorter 0 [expr {[lsearch -exact $shorter $master] - 1}]] {
    replace_cell $name $cell
    set hold [get_property $output slack_min]
    if {[string is double -strict $hold] && $hold >= $hold_margin} {
      puts "trim: $name $master to $cell, hold slack [format %.3f $before] to [format %.3f $hold] ns,\
        setup slack [format %.3f $setup_before] to [format %.3f [get_property $output slack_max]] ns"
      incr swapped
      break
    }
    replace_cell $name $master
  }
}
puts "trim: $swapped hold cells shortened"
report_worst_slack -max -digits 3
report_tns -digits 3

# EARLIER LAUNCH
# The clock tree's skew cells delay whole branches, so that the gated
# branches and the free ones arrive together. Where a path within the
# margin starts at a register below such a cell, the cell is swapped for the
# next shorter one, if the move helps by the rule above and every sink of
# the branch then still arrives within 0.57 ns of the clock's latest sink,
# under the clock tree check's 0.6 ns of skew. Arrivals here are the latest
# over the three modes, which for a register is never earlier than in the
# function mode that the check times.
set delay_order {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The register and macro clock pins that a clock cell's output reaches
# through buffers, delay cells, inverters and clock gates.
proc clock_sinks {inst} {
  set sinks {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# The FIFO SRAMs' port A sinks, below each clock switch's output, run on
# host_clk in the function mode that the clock tree check times and on
# core_clk in mbist mode alone. This session reads them as core_clk's, so
# they bound neither clock's latest sink: in run r39 the receive FIFO's
# port A pin, late on host_clk, counted as core_clk's latest sink and let
# the lengthening below take core_clk to 3.500 ns.
set port_a_sinks {}
foreach fifo {rx tx} {
  set queue [list [[[$block findInst u_core.u_${fifo}_fifo.u_clock_switch.u_host_gate.u_cell] findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp|or2)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set port_a_sinks [$load getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
}
if {[dict size $port_a_sinks] < 2} {
  error "trim: the FIFO SRAMs' port A sinks were not found"
}
puts "trim: [dict size $port_a_sinks] port A sinks left out of the latest sinks"
set latest [dict create]
foreach clock_name {core_clk host_clk adc_clk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
        && ![dict exists $port_a_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]/[get_property $pin lib_pin_name]]} {
      lappend arrivals $arrival
    }
  }
  dict set latest $clock_name [tcl::mathfunc::max {*}$arrivals]
}


set advanced 0
set tried {}
foreach path [failing_paths $setup_margin] {
  lassign $path endpoint outputs
  set start [[sta::sta_to_db_pin [lindex $outputs 0]] getInst]
  set clock_pin [$start findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clocks [get_property [get_pins [$start getName]/CLK] clocks]
  if {[llength $clocks] != 1 || ![dict exists $latest [get_name $clocks]]} {
    continue
  }
  set first [expr {[dict get $latest [get_name $clocks]] - 0.57}]
  # Up the clock path from the register, as far as the core cells go.
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [[$driver getMaster] getType] ne "CORE"} {
      break
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    set place [lsearch -exact $delay_order $master]
    if {[regexp {^clk_(skew|late)} $name] && $place > 0 && [lsearch -exact $tried $name] < 0} {
      lappend tried $name
      set sinks [clock_sinks $driver]
      set before_slack [get_property [get_pins $endpoint] slack_max]
      set before_state [timing_state]
      set shorter_cell [lindex $delay_order [expr {$place - 1}]]
      replace_cell $name $shorter_cell
      set first_after [tcl::mathfunc::min {*}[lmap sink $sinks {
        set arrival [get_property $sink arrival_max_rise]
        expr {[string is double -strict $arrival] ? $arrival : [continue]}}]]
      if {$first_after >= $first && [move_helps $endpoint $before_slack $before_state [timing_state]]} {
        puts "trim: clock cell $name $master to $shorter_cell for [llength $sinks] sinks, $endpoint\
          [format %.3f $before_slack] to [format %.3f [get_property [get_pins $endpoint] slack_max]] ns"
        incr advanced
      } else {
        replace_cell $name $master
      }
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    set net [expr {$input eq {} ? "NULL" : $input}]
  }
}
puts "trim: $advanced clock cells shortened"
report_worst_slack -max -digits 3
report_tns -digits 3

# LATER CAPTURE
# Where the endpoint of a path within the margin is a register, the delay
# cell or buffer that the tree or the first round put at its clock (the
# first driver above its clock pin that is one of the list) is swapped for
# the next longer one, if the move helps by the rule above and none of the
# sinks below the cell then arrives after the clock's latest sink did: the
# skew between the clock's sinks cannot grow. An endpoint whose slack is
# already at the margin is left alone: the paths that the search returns
# reach past it, and in run r44 a delay cell above u_equalizer.z[2] went from
# buf_2 to dlygate4sd2 while its slack rose from 0.153 to 0.328 ns, and that
# register became core_clk's latest sink, alone, 0.615 ns after the
# earliest.
set delayed 0
foreach path [failing_paths $setup_margin] {
  set endpoint [lindex $path 0]
  if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} {
    continue
  }
  set capture [[sta::sta_to_db_pin [get_pins $endpoint]] getInst]
  set clock_pin [$capture findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clocks [get_property [get_pins [$capture getName]/CLK] clocks]
  if {[llength $clocks] != 1 || ![dict exists $latest [get_name $clocks]]} {
    continue
  }
  set last [dict get $latest [get_name $clocks]]
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [[$driver getMaster] getType] ne "CORE"} {
      break
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    set place [lsearch -exact $delay_order $master]
    if {$place >= 0 && $place < [llength $delay_order] - 1} {
      set sinks [clock_sinks $driver]
      set before_slack [get_property [get_pins $endpoint] slack_max]
      set before_state [timing_state]
      set longer_cell [lindex $delay_order [expr {$place + 1}]]
      replace_cell $name $longer_cell
      set last_after [tcl::mathfunc::max {*}[lmap sink $sinks {
        set arrival [get_property $sink arrival_max_rise]
        expr {[string is double -strict $arrival] ? $arrival : [continue]}}]]
      if {$last_after <= $last && [move_helps $endpoint $before_slack $before_state [timing_state]]} {
        puts "trim: clock cell $name $master to $longer_cell for [llength $sinks] sinks, $endpoint\
          [format %.3f $before_slack] to [format %.3f [get_property [get_pins $endpoint] slack_max]] ns"
        incr delayed
      } else {
        replace_cell $name $master
      }
      break
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    set net [expr {$input eq {} ? "NULL" : $input}]
  }
}
puts "trim: $delayed clock cells lengthened"
report_worst_slack -max -digits 3
report_tns -digits 3

# LATE SINKS
# The early-branch moves below reroute the nets of the buffers they size,
# and that moves the branches beside them: in run r61 the third round read
# core_clk at 2.831 to 3.443 ns on its input's extraction and sized four
# leaf buffers of u_mbist's branches, whose neighbours then arrived up to
# 0.24 ns earlier than the round had timed them, and the final layout read
# 2.840 to 3.442 ns (0.603 ns, limit 0.6 ns). Its latest sinks,
# u_farrow.y[0] to y[6], sat below clk_late21170, a clock delay cell that
# the first round had given them for a setup miss, and kept 0.24 to
# 0.31 ns of setup slack. So, before those moves, each clock whose latest
# sink ends more than 0.55 ns after its earliest one has the nearest skew or
# clock delay cell above its latest sinks swapped for the next shorter one,
# latest sinks first, again while the clock's sinks still span more than
# that, where every sink below the cell stays no earlier than the clock's
# earliest sink, setup into each register below keeps 0.1 ns or does not
# fall, hold out of each keeps the hold margin or does not fall, and
# neither the worst setup slack (beyond the setup margin), the total
# negative slack nor the worst hold slack (beyond the hold margin) gets
# worse. The latest sinks that the move leaves then bound the early-branch
# moves.
set late_window 0.55
set capture_floor 0.1
# The clock pins of a clock that the clock tree check counts: registers and
# SRAMs with one clock, without the clock gates and the FIFO SRAMs' port A.
proc skew_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[string is double -strict [get_property $pin arrival_max_rise]]
        && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
        && [llength [get_property $pin clocks]] == 1
        && ![dict exists $::port_a_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]/[get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
# Slack of a pin of each sink's cell (D for setup into it, Q for hold out
# of it), or an empty element where it has none.
proc sink_pin_slacks {sinks pin_name property} {
  set slacks {}
  foreach sink $sinks {
    set pin [get_pins -quiet [get_full_name [get_cells -of_objects $sink]]/$pin_name]
    set slack [expr {[llength $pin] == 1 ? [get_property $pin $property] : {}}]
    lappend slacks [expr {[string is double -strict $slack] ? $slack : {}}]
  }
  return $slacks
}
proc slacks_kept {before after floor} {
  foreach old $before new $after {
    if {$old ne {} && $new ne {} && $new < $floor && $new < $old - 0.0005} {
      return 0
    }
  }
  return 1
}
set late_shortened 0
foreach clock_name {core_clk host_clk adc_clk} {
  set pins [skew_pins $clock_name]
  if {[llength $pins] == 0} {
    error "trim: no clock pins of $clock_name"
  }
  for {set pass 1} {$pass <= 20} {incr pass} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {$last - $first <= $late_window} {
      break
    }
    set late {}
    foreach pin $pins arrival $arrivals {
      if {$arrival > $first + $late_window} {
        lappend late [list $pin $arrival]
      }
    }
    set moved 0
    set tried {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
      set pin [lindex $entry 0]
      set net [[sta::sta_to_db_pin $pin] getNet]
      for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq {} || [[$driver getMaster] getType] ne "CORE"} {
          break
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        set place [lsearch -exact $delay_order $master]
        if {[regexp {^clk_(skew|late|eco_late)} $name] && $place > 0} {
          if {[lsearch -exact $tried $name] >= 0} {
            break
          }
          lappend tried $name
          set sinks [clock_sinks $driver]
          set before_state [timing_state]
          set before_capture [sink_pin_slacks $sinks D slack_max]
          set before_hold [sink_pin_slacks $sinks Q slack_min]
          set shorter_cell [lindex $delay_order [expr {$place - 1}]]
          replace_cell $name $shorter_cell
          set first_after [tcl::mathfunc::min {*}[lmap sink $sinks {
            set arrival [get_property $sink arrival_max_rise]
            expr {[string is double -strict $arrival] ? $arrival : [continue]}}]]
          lassign $before_state wns tns whs
          lassign [timing_state] new_wns new_tns new_whs
          if {$first_after >= $first && $new_wns >= min($wns, $setup_margin) - 0.0005
              && $new_tns >= $tns - 0.0005 && $new_whs >= min($whs, $hold_margin) - 0.0005
              && [slacks_kept $before_capture [sink_pin_slacks $sinks D slack_max] $capture_floor]
              && [slacks_kept $before_hold [sink_pin_slacks $sinks Q slack_min] $hold_margin]} {
            puts [format "trim: late sinks: clock cell %s %s to %s for %d sinks, %s at %.3f ns, %s's earliest sink %.3f ns" \
              $name $master $shorter_cell [llength $sinks] [get_full_name $pin] [lindex $entry 1] $clock_name $first]
            incr moved
            incr late_shortened
          } else {
            replace_cell $name $master
          }
          break
        }
        set input {}
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set input [$iterm getNet]
          }
        }
        set net [expr {$input eq {} ? "NULL" : $input}]
      }
      if {$moved > 0} {
        break
      }
    }
    if {$moved == 0} {
      break
    }
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "trim: %s %.3f to %.3f ns after the late-sink moves" $clock_name \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "trim: $late_shortened clock cells shortened above late sinks"
# The latest sinks again, for the moves below.
foreach clock_name {core_clk host_clk adc_clk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
        && ![dict exists $port_a_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]/[get_property $pin lib_pin_name]]} {
      lappend arrivals $arrival
    }
  }
  dict set latest $clock_name [tcl::mathfunc::max {*}$arrivals]
}
report_worst_slack -max -digits 3
report_tns -digits 3

# EARLY BRANCHES
# After the moves above, the clock tree check still read 0.676 ns of skew on
# core_clk and 0.647 ns on host_clk in run r41 (limit 0.6 ns): the branches
# that the tree stage balanced with placement parasitics came out up to
# 0.7 ns apart once routed (core_clk 2.77 to 3.49 ns and host_clk 2.95 to
# 3.65 ns on this round's parasitics, where the transmit FIFO's port A
# branch, the latest, holds no delay cell). Each sink that arrives more than
# the window before its clock's latest sink has the nearest skew or clock
# delay cell above it swapped for the next longer one, earliest sinks first,
# where every sink below the cell still arrives 0.05 ns before the latest
# sink, neither the worst setup slack (beyond the setup margin) nor the
# total negative slack falls, and hold keeps its margin. host_clk's latest
# sink counts port A's sinks, which run on host_clk in the function mode
# that the check times. The window leaves 0.08 ns of the check's 0.6 ns for
# the difference between this round's parasitics and the final extraction,
# which read the host_clk branches 0.075 ns and core_clk's 0.035 ns earlier
# in run r41.
set early_window [expr {[info exists ::trim_early_window] ? $::trim_early_window : 0.52}]
set bounds [dict create {*}$latest]
dict for {name unused} $port_a_sinks {
  set pin [sta::find_pin $name]
  if {$pin ne "" && $pin ne "NULL"} {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set bounds host_clk [expr {max([dict get $bounds host_clk], $arrival)}]
    }
  }
}
# Where no delay cell above an early sink can take a longer one (its cone
# also holds late sinks), the tree buffer above the sink takes the next
# smaller size, nearest first: in run r47's layout with the always-on sizes
# of the first round (trial r49), the front end's product registers arrived
# at 2.789 ns on sign-off's extraction, 0.635 ns before core_clk's latest
# sink, below a dlygate4sd2 whose cone reached the latest sinks. A smaller
# buffer is kept by the same rule, and where the clock slew at every sink
# below it stays under 0.19 ns at the slow corner and no sink of its clock
# then arrives before the clock's earliest sink: its lighter input speeds
# up the branches beside it (in run r45, smaller buffers without that
# bound took u_mbist.mismatch_q[9] to 2.726 ns, the earliest sink).
set smaller_buffer {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
set early_sinks_of [dict create]
foreach clock_name {core_clk host_clk adc_clk} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[string is double -strict [get_property $pin arrival_max_rise]]
        && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
        && [llength [get_property $pin clocks]] == 1
        && ![dict exists $port_a_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]/[get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  dict set early_sinks_of $clock_name $pins
}
proc first_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] ? $arrival : [continue]}}]]
}
# Setup slack out of each sink (its Q pin), which a later clock takes: the
# worst setup slack in this session is an artefact path (about -13.7 ns), so
# the guard on it does not hold a launch path that still has slack. In trial
# r49 the lengthened clk_skew20388 (220 sinks) launched
# u_reg_bridge.core_addr[4] later into u_coef_ram[1]'s clock gate, which the
# session read at a few ps and sign-off at -0.080 ns. A launch path below the
# launch margin must not lose slack.
set launch_margin 0.15
proc launch_slacks {sinks} {
  set slacks {}
  foreach sink $sinks {
    set output [get_pins -quiet [get_full_name [get_cells -of_objects $sink]]/Q]
    set slack [expr {[llength $output] == 1 ? [get_property $output slack_max] : {}}]
    lappend slacks [expr {[string is double -strict $slack] ? $slack : {}}]
  }
  return $slacks
}
proc launch_kept {before after} {
  foreach old $before new $after {
    if {$old ne {} && $new ne {} && $new < $::launch_margin && $new < $old - 0.0005} {
      return 0
    }
  }
  return 1
}
set early_resized 0
set early_lengthened 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set kept 0
  foreach clock_name {core_clk host_clk adc_clk} {
    set bound [dict get $bounds $clock_name]
    set early {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival < $bound - $early_window
          && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
          && [llength [get_property $pin clocks]] == 1
          && ![dict exists $port_a_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]/[get_property $pin lib_pin_name]]} {
        lappend early [list $pin $arrival]
      }
    }
    set tried {}
    foreach entry [lsort -real -index 1 $early] {
      set pin [lindex $entry 0]
      if {[get_property $pin arrival_max_rise] >= $bound - $early_window} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq {} || [[$driver getMaster] getType] ne "CORE"} {
          break
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        set place [lsearch -exact $delay_order $master]
        if {[regexp {^clk_(skew|late|eco_late)} $name] && $place >= 0 && $place < [llength $delay_order] - 1
            && [lsearch -exact $tried $name] < 0} {
          lappend tried $name
          set sinks [clock_sinks $driver]
          set before_state [timing_state]
          set before_launch [launch_slacks $sinks]
          set longer_cell [lindex $delay_order [expr {$place + 1}]]
          replace_cell $name $longer_cell
          set last_after [tcl::mathfunc::max {*}[lmap sink $sinks {
            set arrival [get_property $sink arrival_max_rise]
            expr {[string is double -strict $arrival] ? $arrival : [continue]}}]]
          lassign $before_state wns tns whs
          lassign [timing_state] new_wns new_tns new_whs
          if {$last_after <= $bound - 0.05 && $new_wns >= min($wns, $setup_margin) - 0.0005
              && $new_tns >= $tns - 0.0005 && $new_whs >= min($whs, $hold_margin) - 0.0005
              && [launch_kept $before_launch [launch_slacks $sinks]]} {
            puts [format "trim: early branch: clock cell %s %s to %s for %d sinks, %s at %.3f ns, %s's latest sink %.3f ns" \
              $name $master $longer_cell [llength $sinks] [get_full_name $pin] [lindex $entry 1] $clock_name $bound]
            incr kept
            incr early_lengthened
            break
          }
          replace_cell $name $master
        } elseif {[regexp {^clk_} $name] && [dict exists $smaller_buffer $master] && [lsearch -exact $tried $name] < 0} {
          lappend tried $name
          set sinks [clock_sinks $driver]
          set clock_pins [dict get $early_sinks_of $clock_name]
          set first_before [first_arrival $clock_pins]
          set before_state [timing_state]
          set before_launch [launch_slacks $sinks]
          set smaller_cell [dict get $smaller_buffer $master]
          replace_cell $name $smaller_cell
          set last_after [tcl::mathfunc::max {*}[lmap sink $sinks {
            set arrival [get_property $sink arrival_max_rise]
            expr {[string is double -strict $arrival] ? $arrival : [continue]}}]]
          set slew_after 0.0
          foreach sink $sinks {
            foreach property {slew_max_rise slew_max_fall} {
              set slew [get_property $sink $property]
              if {[string is double -strict $slew]} {
                set slew_after [expr {max($slew_after, $slew)}]
              }
            }
          }
          lassign $before_state wns tns whs
          lassign [timing_state] new_wns new_tns new_whs
          if {$last_after <= $bound - 0.05 && $slew_after <= 0.19 && [first_arrival $clock_pins] >= $first_before - 0.0005
              && $new_wns >= min($wns, $setup_margin) - 0.0005
              && $new_tns >= $tns - 0.0005 && $new_whs >= min($whs, $hold_margin) - 0.0005
              && [launch_kept $before_launch [launch_slacks $sinks]]} {
            puts [format "trim: early branch: tree buffer %s %s to %s for %d sinks, %s at %.3f ns, %s's latest sink %.3f ns" \
              $name $master $smaller_cell [llength $sinks] [get_full_name $pin] [lindex $entry 1] $clock_name $bound]
            incr kept
            incr early_resized
            break
          }
          replace_cell $name $master
        }
        set input {}
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set input [$iterm getNet]
          }
        }
        set net [expr {$input eq {} ? "NULL" : $input}]
      }
    }
  }
  if {$kept == 0} {
    break
  }
}
puts "trim: $early_lengthened clock cells lengthened and $early_resized tree buffers sized down above early branches"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Combinational cells by kind and size, for the moves below.
set sizes [dict create]
foreach lib_cell [get_lib_cells */sg13g2_*] {
  set name [get_name $lib_cell]
  if {[regexp {^sg13g2_(\w+)_(\d+)$} $name -> kind size]
      && ![regexp {^(df|sdf|dl|lgcp|slgcp|sighold|tie|fill|decap|antenna|IOPad|ebufn|einvn)} $kind]} {
    dict set sizes $kind $size $name
  }
}

# The cell driving an output pin on a path to the endpoint tries the larger
# sizes of its kind, and keeps the one that helps most by the rule above.
# Returns the size kept, or an empty string where the cell stays.
proc try_larger {pin endpoint {wns_floor ""}} {
  global sizes
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold} $name] || ![regexp {^sg13g2_(\w+)_(\d+)$} $master -> kind size]
      || ![dict exists $sizes $kind]} {
    return ""
  }
  set before_slack [get_property [get_pins $endpoint] slack_max]
  set before_state [timing_state]
  set best $master
  set best_slack $before_slack
  foreach larger [lsort -integer [dict keys [dict get $sizes $kind]]] {
    if {$larger <= $size} {
      continue
    }
    set cell [dict get $sizes $kind $larger]
    replace_cell $name $cell
    if {[move_helps $endpoint $before_slack $before_state [timing_state] $wns_floor]} {
      set slack [get_property [get_pins $endpoint] slack_max]
      if {$slack > $best_slack} {
        set best $cell
        set best_slack $slack
      }
    }
  }
  replace_cell $name $best
  if {$best eq $master} {
    return ""
  }
  return [format "%s %s to %s, %s %.3f to %.3f ns" $name $master $best $endpoint $before_slack $best_slack]
}

# SIZING
# Each combinational cell on a path within the margin tries the larger
# sizes of its kind. Passes repeat while a move is kept.
set sized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set kept 0
  foreach path [failing_paths $setup_margin] {
    lassign $path endpoint outputs
    foreach pin $outputs {
      set move [try_larger $pin $endpoint]
      if {$move ne ""} {
        puts "trim: pass $pass $move"
        incr kept
        incr sized
      }
    }
  }
  if {$kept == 0} {
    break
  }
}
puts "trim: $sized cells sized"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# SLOW DRIVERS
# A weak cell that drives a long wire reads a slow edge, and its delay
# follows the wire's capacitance closely. In a rerun of run r27's ECO
# rounds at 6 threads, the nand3_1 that drives the write path's root gate
# enable across the core read 1.12 ns of slew on 82 fF in this round, and
# 9 fF more after the round's routing, which took the path from +0.17 ns
# here to -0.062 ns at sign-off. After the sizing above, on
# every path within the wider margin below, each driver whose slew at the
# slow corner is over the limit tries the larger sizes of its kind, and the
# worst setup slack may fall as far as the setup margin.
set slow_margin 0.2
set slow_slew 0.6
set slow_drivers 0
set slow_sized 0
foreach path [failing_paths $slow_margin] {
  lassign $path endpoint outputs
  foreach pin $outputs {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "trim: no slew at [get_full_name $pin]"
    }
    if {$slew <= $slow_slew} {
      continue
    }
    incr slow_drivers
    set move [try_larger $pin $endpoint $setup_margin]
    if {$move ne ""} {
      puts "trim: slow driver [format %.3f $slew] ns: $move"
      incr slow_sized
    } else {
      puts "trim: slow driver [format %.3f $slew] ns kept: [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name]), $endpoint"
    }
  }
}
puts "trim: $slow_drivers slow drivers on paths within $slow_margin ns, $slow_sized sized"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# CAPACITANCE
# The first round splits nets over their capacitance limit before it routes
# again, and its routing can take a net over the limit after that: in run
# r34 the register u_host_link.req_addr[2] drove 304.7 fF at sign-off
# against 300 fF. Each cell that drives more than its limit here, where every
# net has sign-off's parasitics, is swapped for the smallest larger size of
# its kind (a register too) whose limit covers the load, where the worst
# setup slack stays above the setup margin or does not fall, and hold keeps
# its margin.
# The pins over their capacitance limit, from the report of the check.
proc capacitance_violators {} {
  global reports
  set cap_file $reports/7_3_capacitance.rpt
  report_check_types -max_capacitance -violators > $cap_file
  set file [open $cap_file]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  close $file
  return [lsort -unique $pins]
}
set cap_sized 0
set cap_kept 0
foreach pin_name [capacitance_violators] {
  set pin [sta::find_pin $pin_name]
  set iterm [expr {$pin eq "NULL" || $pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm eq "NULL"} {
    puts "trim: capacitance over the limit kept at $pin_name (not in the database)"
    incr cap_kept
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*)_(\d+)$} $master -> kind size]} {
    puts "trim: capacitance over the limit kept at $pin_name ($master)"
    incr cap_kept
    continue
  }
  set before_state [timing_state]
  set done ""
  foreach larger {2 4 8 16} {
    if {$larger <= $size || [[ord::get_db] findMaster ${kind}_$larger] eq "NULL"} {
      continue
    }
    replace_cell [$inst getName] ${kind}_$larger
    lassign $before_state wns tns whs
    lassign [timing_state] new_wns new_tns new_whs
    if {[lsearch -exact [capacitance_violators] $pin_name] < 0 && $new_wns >= min($wns, $setup_margin) - 0.0005
        && $new_whs >= min($whs, $hold_margin) - 0.0005} {
      set done ${kind}_$larger
      break
    }
  }
  if {$done eq ""} {
    replace_cell [$inst getName] $master
    puts "trim: capacitance over the limit kept at $pin_name ($master)"
    incr cap_kept
  } else {
    puts "trim: capacitance: [$inst getName] $master to $done"
    incr cap_sized
  }
}
puts "trim: $cap_sized drivers over their capacitance limit sized, $cap_kept kept"

# SRAM INPUT SLEW
# The first round buffers the SRAM inputs whose slew is over 0.45 ns, and
# times each new buffer before its wires exist: a buffer that it places
# beside a crowded pin can be legalized over 180 um off, on the net of the
# pin's neighbours, whose driver then reads the longer wire. Here, where
# every net has sign-off's parasitics, the driver of each SRAM input whose
# slew at the slow corner is over 0.5 ns (the limit is 0.595 ns) is swapped
# for the smallest larger size of its kind that brings the slew within it,
# where the worst setup slack stays above the setup margin or does not fall,
# and hold keeps its margin.
set sram_slew_limit 0.5
set sram_sized 0
set sram_kept 0
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $sram_slew_limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [expr {[llength $driver] == 1 ? [[sta::sta_to_db_pin $driver] getInst] : "NULL"}]
    if {$inst eq "NULL" || ![regexp {^sg13g2_(\w+)_(\d+)$} [[$inst getMaster] getName] -> kind size]
        || ![dict exists $sizes $kind]} {
      puts "trim: SRAM input slew [format %.3f $slew] ns kept at [get_full_name $pin] (driver not sizable)"
      incr sram_kept
      continue
    }
    set master [[$inst getMaster] getName]
    set before_state [timing_state]
    set done ""
    foreach larger [lsort -integer [dict keys [dict get $sizes $kind]]] {
      if {$larger <= $size} {
        continue
      }
      replace_cell [$inst getName] [dict get $sizes $kind $larger]
      lassign $before_state wns tns whs
      lassign [timing_state] new_wns new_tns new_whs
      if {[get_property $pin slew_max] <= $sram_slew_limit && $new_wns >= min($wns, $setup_margin) - 0.0005
          && $new_whs >= min($whs, $hold_margin) - 0.0005} {
        set done [dict get $sizes $kind $larger]
        break
      }
    }
    if {$done eq ""} {
      replace_cell [$inst getName] $master
      puts "trim: SRAM input slew [format %.3f $slew] ns kept at [get_full_name $pin] ($master)"
      incr sram_kept
    } else {
      puts "trim: SRAM input slew [format %.3f $slew] ns at [get_full_name $pin]: [$inst getName] $master to $done,\
        [format %.3f [get_property $pin slew_max]] ns"
      incr sram_sized
    }
  }
}
puts "trim: $sram_sized SRAM input drivers sized, $sram_kept kept"

# CLOCK SLEW
# The first round's delay cells for useful skew (flow/7_1_eco.tcl) are
# timed before their wires exist, and a dlygate4sd1_1 that drives several
# registers apart can read over 0.3 ns of clock slew at the slow corner
# once routed (over 0.2 ns typical, against 150 ps). As in the first round,
# each register clock net whose slew at the slow corner is over 0.19 ns
# gets a buf_4 amid its registers; the next round and the clock round time
# it with its wires.
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 0.19} {
    set net [get_nets -of_objects $pin]
    dict set slow_leaves [get_full_name $net] $net
  }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
dict for {net_name net} $slow_leaves {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]] \
    -buffer_name clk_trim_slew -net_name clk_trim_slew_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  puts "trim: clock buffer on $net_name for [llength $loads] loads"
}
puts "trim: [dict size $slow_leaves] clock nets over 0.19 ns of slew buffered"

# HOLD
# Hold is mended to a smaller margin than in the first round, with a larger
# setup margin, so that a hold cell of this round cannot take the room that
# the moves above gave.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.3 -max_utilization 70 -max_buffer_percent 2
eco_end $::trim_stage

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage $::trim_output
