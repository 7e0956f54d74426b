source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
if {![info exists ::clock_stage]} {
  set ::clock_stage 7_5
  set ::clock_input 7_4_retrim
  set ::clock_output 7_5_clock
  set ::clock_parasitics $::env(CLOCK_PARASITICS)
}
read_db $results/$::clock_input.odb

# CLOCK ROUND
# The three rounds before this one size clock cells on the parasitics of the
# layout before them, and then route again every net whose cells they
# changed, which moves the branches beside those nets. In run r66 the third
# round read core_clk's latest sink at 3.530 ns and the equalizer's
# tap_operand registers at 3.05 ns, and sized four leaf buffers above them;
# the extraction of its layout put those registers at 2.833 to 2.876 ns and
# the latest sink, u_equalizer.z[6], at 3.556 ns: the clock tree check read
# 3.556 ns of insertion delay (limit 3.5 ns) and 0.723 ns of skew (limit
# 0.6 ns), adc_clk 0.719 ns and host_clk 0.650 ns.
# This round starts from the extraction of the third round's views at
# sign-off's corners, and moves each clock's sinks into a window below a
# cap:
# - late: each sink after the window past its clock's earliest sink, or for
#   core_clk after the cap, has the nearest clock delay cell above it that
#   can take a shorter cell swapped for it, or, where there is none, the
#   nearest tree buffer above it sized up;
# - early: then each sink more than the window before its clock's latest
#   sink has the nearest clock delay cell above it that can take a longer
#   cell swapped for it, or, where there is none, the nearest tree buffer
#   above it sized down, a buf_2 to a dlygate4sd1, while the clock's edge at
#   every sink below stays under 0.19 ns at the slow corner (the first
#   round's bound for a clock leaf, under sign-off's 150 ps at the typical
#   corner).
# A dlygate4sd1 and a dlygate4sd2 have the same outline and nearly the same
# pins (0.08 ns apart at the slow corner), so a swap between the two keeps
# the wires of both nets, and the extraction that this round times them on
# still holds. These swaps are tried first. Every other move routes the
# cell's nets again, its input net with its siblings, so it is tried only
# where no such swap helps.
# A move is kept where the sinks below the cell stay inside the bounds
# above, and, for every register and SRAM below it, setup into it and out
# of it and hold into it and out of it keep their floors or do not fall, at
# every corner and mode of the session.
set core_cap 3.45
set window 0.54
set setup_floor 0.03
set hold_floor 0.05
set slew_bound 0.19
eco_scenes $::clock_parasitics
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set delay_order {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set same_outline {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set smaller_buffer {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
set larger_buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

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

# The FIFO SRAMs' port A sinks run on host_clk in the function mode that the
# clock tree check times and on core_clk in mbist mode alone. A pin's
# arrival in this session is its latest over the modes, which for these
# pins is core_clk's in mbist mode, so they are left out of core_clk's sinks
# and counted with host_clk's at their arrival in the function mode at the
# slow corner, which the launch path out of each register gives. That
# arrival is kept as an offset from the session's, taken again before each
# clock's moves.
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
  error "clock round: the FIFO SRAMs' port A sinks were not found"
}

set func_offset [dict create]
set refused 0
proc port_a_offsets {} {
  set ::func_offset [dict create]
  dict for {name unused} $::port_a_sinks {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL" || ![string is double -strict [get_property $pin arrival_max_rise]]} {
      continue
    }
    sta::redirect_string_begin
    report_checks -from $pin -scenes func_slow -path_delay max -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+\S\s+(\S+)\s+\(} $line -> time point] && $point eq $name} {
        dict set ::func_offset $name [expr {$time - [get_property $pin arrival_max_rise]}]
        break
      }
    }
  }
  if {[dict size $::func_offset] < 2} {
    error "clock round: no function-mode arrival for port A's sinks"
  }
}

# The clock pins that the clock tree check counts for a clock: registers and
# SRAMs with one clock, without the clock gates; port A's sinks count with
# host_clk's.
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
  if {$clock_name eq "host_clk"} {
    foreach name [dict keys $::func_offset] {
      lappend pins [sta::find_pin $name]
    }
  }
  if {[llength $pins] == 0} {
    error "clock round: no clock pins of $clock_name"
  }
  return $pins
}

# Arrivals at the slow corner, those of port A's sinks in the function mode.
proc arrivals {pins} {
  return [lmap pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set name [get_full_name $pin]
    expr {[dict exists $::func_offset $name] ? $arrival + [dict get $::func_offset $name] : $arrival}}]
}

# Setup and hold slack into and out of each sink's cell (the worst over its
# signal inputs and over its outputs), or an empty element where it has no
# such pin or no path: a register's D and Q, an SRAM's ports.
proc sink_slacks {sinks} {
  set slacks {}
  foreach sink $sinks {
    set inst [[sta::sta_to_db_pin $sink] getInst]
    set worst [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
      foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          set key $side$property
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
        }
      }
    }
    foreach key {inslack_max outslack_max inslack_min outslack_min} {
      lappend slacks [expr {[dict exists $worst $key] ? [dict get $worst $key] : {}}]
    }
  }
  return $slacks
}

# The slowest clock edge at the sinks, at the slow corner.
proc worst_slew {sinks} {
  set worst 0.0
  foreach sink $sinks {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $sink $property]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Each slack keeps its floor or does not fall, setup's and hold's in turn.
proc slacks_kept {before after} {
  set index 0
  foreach old $before new $after {
    set floor [expr {$index % 4 < 2 ? $::setup_floor : $::hold_floor}]
    incr index
    if {$old ne {} && $new ne {} && $new < $floor && $new < $old - 0.0005} {
      return 0
    }
    if {$old ne {} && $new eq {}} {
      return 0
    }
  }
  return 1
}

# The clock cells above a sink, nearest first, as far as the core cells go.
proc cells_above {pin} {
  set cells {}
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
    lappend cells $driver
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    set net [expr {$input eq {} ? "NULL" : $input}]
  }
  return $cells
}

# The cell that a move swaps in for a clock cell, or an empty string: a
# delay cell of the next delay, in the direction asked, where the pass
# allows it (same outline alone, or any), or a tree buffer one size down for
# a later clock or one size up for an earlier one.
proc move_for {inst direction pass} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set place [lsearch -exact $::delay_order $master]
  if {[regexp {^clk_(skew|late|eco_late)} $name] && $place >= 0} {
    set next [expr {$direction eq "late" ? $place - 1 : $place + 1}]
    if {$next < 0 || $next >= [llength $::delay_order]} {
      return ""
    }
    set cell [lindex $::delay_order $next]
    set kept [expr {[lsearch -exact $::same_outline $master] >= 0 && [lsearch -exact $::same_outline $cell] >= 0}]
    if {$pass eq "same" && !$kept} {
      return ""
    }
    return $cell
  }
  if {$pass eq "any" && $direction eq "early" && [regexp {^clk_} $name] && [dict exists $::smaller_buffer $master]} {
    return [dict get $::smaller_buffer $master]
  }
  if {$pass eq "any" && $direction eq "early" && [regexp {^clk_} $name] && $master eq "sg13g2_buf_2"} {
    return sg13g2_dlygate4sd1_1
  }
  if {$pass eq "any" && $direction eq "late" && [regexp {^clk_} $name] && [dict exists $::larger_buffer $master]} {
    return [dict get $::larger_buffer $master]
  }
  return ""
}

# One pass of moves for one clock and direction; returns the moves kept.
# Late moves take the sinks after the cap (direction "cap", core_clk alone)
# or after the window past the earliest sink; early moves take the sinks
# more than the window before the latest sink.
proc clock_moves {clock_name direction pass} {
  global core_cap window
  if {$clock_name eq "host_clk"} {
    port_a_offsets
  }
  set ::refused 0
  set pins [skew_pins $clock_name]
  set times [arrivals $pins]
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  if {$direction eq "cap"} {
    if {$clock_name ne "core_clk"} {
      return 0
    }
    set bound $core_cap
    set direction late
  } else {
    set bound [expr {$first + $window}]
  }
  if {$direction eq "late"} {
    set chosen {}
    foreach pin $pins time $times {
      if {$time > $bound} {
        lappend chosen [list $pin $time]
      }
    }
    set chosen [lsort -real -decreasing -index 1 $chosen]
  } else {
    set bound [expr {$last - $window}]
    set chosen {}
    foreach pin $pins time $times {
      if {$time < $bound} {
        lappend chosen [list $pin $time]
      }
    }
    set chosen [lsort -real -index 1 $chosen]
  }
  set kept 0
  set tried {}
  foreach entry $chosen {
    lassign $entry pin time
    set now [lindex [arrivals [list $pin]] 0]
    if {($direction eq "late" && $now <= $bound) || ($direction eq "early" && $now >= $bound)} {
      continue
    }
    foreach inst [lrange [cells_above $pin] 0 5] {
      set name [$inst getName]
      if {[lsearch -exact $tried $name] >= 0} {
        continue
      }
      set cell [move_for $inst $direction $pass]
      if {$cell eq ""} {
        continue
      }
      lappend tried $name
      set master [[$inst getMaster] getName]
      set sinks [clock_sinks $inst]
      set before [sink_slacks $sinks]
      set slew_before [worst_slew $sinks]
      replace_cell $name $cell
      set below [arrivals $sinks]
      set all [arrivals $pins]
      set moved_to [lindex [arrivals [list $pin]] 0]
      if {$direction eq "late"} {
        set inside [expr {$moved_to < $now - 0.002 && [tcl::mathfunc::min {*}$below] >= $first - 0.0005
                          && [tcl::mathfunc::max {*}$all] <= $last + 0.003}]
      } else {
        set inside [expr {$moved_to > $now + 0.002 && [tcl::mathfunc::max {*}$below] <= $last - 0.02
                          && [tcl::mathfunc::min {*}$all] >= $first - 0.003 && [worst_slew $sinks] <= max($::slew_bound, $slew_before)}]
      }
      set slacks_ok [slacks_kept $before [sink_slacks $sinks]]
      if {!($inside && $slacks_ok) && [incr ::refused] <= 8} {
        puts [format "clock round: %s, %s: %s %s to %s refused for %s (bounds %d, sink slacks %d)" \
          $clock_name $direction $name $master $cell [get_full_name $pin] $inside $slacks_ok]
      }
      if {$inside && $slacks_ok} {
        puts [format "clock round: %s, %s: %s %s to %s for %d sinks, %s from %.3f to %.3f ns (bound %.3f ns)" \
          $clock_name $direction $name $master $cell [llength $sinks] [get_full_name $pin] $now $moved_to $bound]
        incr kept
        break
      }
      replace_cell $name $master
    }
  }
  return $kept
}

# SETUP
# An endpoint under the setup floor has its capture register's clock taken
# later, or its launch register's earlier, by the same moves as above (the
# nearest cells first), where its slack gains 5 ps, the capture sinks stay
# under core_clk's cap (or 0.03 ns past another clock's latest sink), the
# launch sinks no earlier than the clock's earliest sink, and the sinks below
# keep their floors. Slacks under -1 ns are the session's artefact paths.
proc setup_moves {} {
  global core_cap setup_floor slew_bound
  set kept 0
  set tried {}
  # The names first: a move invalidates the paths.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_floor] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] \
                    [get_full_name [get_property $path_end startpoint]]]
  }
  foreach entry $ends {
    lassign $entry end_name start_name
    set slack [get_property [sta::find_pin $end_name] slack_max]
    if {![string is double -strict $slack] || $slack >= $setup_floor || $slack < -1.0} {
      continue
    }
    set done 0
    foreach {side pin_name} [list capture $end_name launch $start_name] {
      if {$done || ![regexp {^(.*)/[^/]+$} $pin_name -> inst_name]} {
        continue
      }
      set clock_pin [sta::find_pin $inst_name/CLK]
      if {$clock_pin eq "" || $clock_pin eq "NULL" || [llength [get_property $clock_pin clocks]] != 1} {
        continue
      }
      set clock_name [get_name [get_property $clock_pin clocks]]
      if {[lsearch -exact {core_clk host_clk adc_clk} $clock_name] < 0} {
        continue
      }
      set times [arrivals [skew_pins $clock_name]]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      set bound [expr {$clock_name eq "core_clk" ? $core_cap : $last + 0.03}]
      set direction [expr {$side eq "capture" ? "early" : "late"}]
      foreach inst [lrange [cells_above $clock_pin] 0 3] {
        set name [$inst getName]
        if {[lsearch -exact $tried $name] >= 0} {
          continue
        }
        set cell [move_for $inst $direction any]
        if {$cell eq ""} {
          continue
        }
        lappend tried $name
        set master [[$inst getMaster] getName]
        set sinks [clock_sinks $inst]
        set before [sink_slacks $sinks]
        set slew_before [worst_slew $sinks]
        replace_cell $name $cell
        set gained [get_property [sta::find_pin $end_name] slack_max]
        set below [arrivals $sinks]
        if {$side eq "capture"} {
          set inside [expr {[tcl::mathfunc::max {*}$below] <= $bound
                            && [worst_slew $sinks] <= max($slew_bound, $slew_before)}]
        } else {
          set inside [expr {[tcl::mathfunc::min {*}$below] >= $first - 0.003}]
        }
        if {[string is double -strict $gained] && $gained >= $slack + 0.005 && $inside
            && [slacks_kept $before [sink_slacks $sinks]]} {
          puts [format "clock round: setup, %s %s: %s %s to %s for %d sinks, %s %.3f to %.3f ns" \
            $side $clock_name $name $master $cell [llength $sinks] $end_name $slack $gained]
          incr kept
          set done 1
          break
        }
        replace_cell $name $master
      }
    }
  }
  return $kept
}

proc report_spans {label} {
  foreach clock_name {core_clk host_clk adc_clk} {
    set times [arrivals [skew_pins $clock_name]]
    puts [format "clock round, %s: %s %.3f to %.3f ns" $label $clock_name \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Each clock first loses what it has past the cap, then its early sinks come
# up to the window below its latest sink, then its late sinks come down to
# the window past its earliest one (where early branches could not come up
# far enough), and the early sinks once more; swaps within the outline
# first, then the others.
port_a_offsets
eco_begin
report_spans "before"
for {set round 1} {$round <= 6 && [setup_moves] > 0} {incr round} {}
report_worst_slack -max -digits 3
foreach pass {same any} {
  foreach clock_name {core_clk host_clk adc_clk} {
    foreach direction {cap early late early} {
      for {set round 1} {$round <= 12 && [clock_moves $clock_name $direction $pass] > 0} {incr round} {}
    }
  }
  report_spans "after the $pass-outline moves"
}
for {set round 1} {$round <= 6 && [setup_moves] > 0} {incr round} {}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# HOLD
# As in the second and third rounds, hold is mended to a small margin with
# a large setup margin, so that a hold cell cannot take what the moves gave.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.3 -max_utilization 70 -max_buffer_percent 2

# A swap within the same outline keeps both nets' wires: the cell counts as
# placed, and its nets as untouched, so that only the router's check of the
# pins can change them.
set kept_wires 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_masters $name]} {
    continue
  }
  set old [dict get $::eco_masters $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new && [lsearch -exact $same_outline $old] >= 0 && [lsearch -exact $same_outline $new] >= 0} {
    dict set ::eco_masters $name $new
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![dict exists $::eco_before [$net getName]]} {
        continue
      }
      set entries {}
      foreach entry [dict get $::eco_before [$net getName]] {
        if {[lindex $entry 0] eq $name} {
          lset entry 2 $new
        }
        lappend entries $entry
      }
      dict set ::eco_before [$net getName] [lsort $entries]
    }
    incr kept_wires
  }
}
puts "clock round: $kept_wires cells swapped within their outline keep their wires"
eco_end $::clock_stage

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage $::clock_output
