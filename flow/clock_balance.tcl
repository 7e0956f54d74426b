# CLOCK BALANCE ON GLOBAL-ROUTE PARASITICS
# The clock tree stage balances each tree with placement parasitics, which
# read the routed clock nets much too fast and unevenly: in a rerun of run
# r65's flow (the clock tree stage's gate-buffer rule mended), the clock
# tree check read core_clk at 2.491 to 2.898 ns on the clock tree stage's
# placement parasitics, 3.079 to 4.354 ns on global-route parasitics and
# 3.106 to 4.159 ns once routed and extracted. The long level-1 and level-2
# nets and the delay cells behind them gained most, and 551 core_clk sinks
# ended after 3.45 ns, nearly all below the skew cells (clk_skew*) that the
# tree stage had put above branches that it read as early. Global-route
# parasitics read within 0.2 ns of the routed extraction there, so the
# skew cells are sized again on them, before global routing's repairs:
# - late: a sink more than the window after its clock's earliest sink has
#   the nearest skew cell above it swapped for the next shorter one
#   (dlygate4sd3, sd2, sd1, buf_2), latest sinks first, where every sink
#   below the cell stays no earlier than the clock's earliest sink;
# - early: then a sink more than the window before its clock's latest sink
#   has the nearest skew cell above it swapped for the next longer one,
#   earliest sinks first, where every sink below stays before the latest
#   and, for core_clk, before a cap under its insertion delay limit.
# Only the skew cells move: the useful-skew cells (clk_late*) hold setup,
# and timing repair follows on the same parasitics. The sinks are those of
# the clock tree check: register and SRAM clock pins with one clock,
# without the clock gates.
set balance_order {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc balance_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
        && [llength [get_property $pin clocks]] == 1
        && [string is double -strict [get_property $pin arrival_max_rise]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The register and macro clock pins below a clock cell, through buffers,
# delay cells, inverters and clock gates.
proc balance_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set pin [get_pins -quiet [$load getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] == 1 && [string is double -strict [get_property $pin arrival_max_rise]]} {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

# The nearest skew cell above a sink pin that has a shorter (late) or a
# longer (early) size left, or {}.
proc balance_skew_cell {pin direction} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [[$driver getMaster] getType] ne "CORE"} {
      return {}
    }
    set place [lsearch -exact $::balance_order [[$driver getMaster] getName]]
    if {[string match clk_skew* [$driver getName]] && $place >= 0
        && (($direction eq "late" && $place > 0)
            || ($direction eq "early" && $place < [llength $::balance_order] - 1))} {
      return $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc balance_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc balance_clock {clock_name window {cap 1e9}} {
  set pins [balance_pins $clock_name]
  if {[llength $pins] == 0} {
    error "clock balance: no sinks of $clock_name"
  }
  set arrivals [balance_arrivals $pins]
  puts [format "clock balance: %s %d sinks, %.3f to %.3f ns before" $clock_name [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set moves 0
  foreach direction {late early} {
    for {set pass 1} {$pass <= 12} {incr pass} {
      set arrivals [balance_arrivals $pins]
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [expr {min([tcl::mathfunc::max {*}$arrivals], max($cap, $first + $window))}]
      set candidates {}
      foreach pin $pins arrival $arrivals {
        if {$direction eq "late" && $arrival > $first + $window} {
          lappend candidates [list $pin $arrival]
        } elseif {$direction eq "early" && $arrival < $last - $window} {
          lappend candidates [list $pin $arrival]
        }
      }
      if {[llength $candidates] == 0} {
        break
      }
      set order [expr {$direction eq "late" ? "-decreasing" : "-increasing"}]
      set tried {}
      set moved 0
      foreach entry [lsort -real $order -index 1 $candidates] {
        set cell [balance_skew_cell [lindex $entry 0] $direction]
        if {$cell eq {} || [lsearch -exact $tried [$cell getName]] >= 0} {
          continue
        }
        lappend tried [$cell getName]
        set master [[$cell getMaster] getName]
        set place [lsearch -exact $::balance_order $master]
        set next [expr {$direction eq "late" ? $place - 1 : $place + 1}]
        if {$next < 0 || $next >= [llength $::balance_order]} {
          continue
        }
        set sinks [balance_sinks $cell]
        if {[llength $sinks] == 0} {
          continue
        }
        replace_cell [$cell getName] [lindex $::balance_order $next]
        set below [balance_arrivals $sinks]
        if {($direction eq "late" && [tcl::mathfunc::min {*}$below] >= $first)
            || ($direction eq "early" && [tcl::mathfunc::max {*}$below] <= $last)} {
          incr moved
        } else {
          replace_cell [$cell getName] $master
        }
      }
      incr moves $moved
      if {$moved == 0} {
        break
      }
    }
  }
  set arrivals [balance_arrivals $pins]
  puts [format "clock balance: %s %.3f to %.3f ns after %d moves" $clock_name \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $moves]
}

# Each clock's earliest and latest sink, for the stage log.
proc report_clock_span {label} {
  foreach clock_name {core_clk host_clk adc_clk} {
    set arrivals [balance_arrivals [balance_pins $clock_name]]
    puts [format "clock span %s: %s %.3f to %.3f ns" $label $clock_name \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# The three clocks, within 0.45 ns each, core_clk's early branches no later
# than 3.3 ns (limit 3.5 ns), with the moved cells legalized and their nets
# routed again.
proc balance_clocks {label} {
  report_clock_span "$label, before the balance"
  global_route -start_incremental
  balance_clock core_clk 0.45 3.3
  balance_clock host_clk 0.45
  balance_clock adc_clk 0.45
  legalize_around_clock
  global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_balance.rpt
  estimate_parasitics -global_routing
  report_clock_span "$label, after the balance"
}
