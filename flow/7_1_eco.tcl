source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
read_db $results/6_1_fill.odb

# MODES AND CORNERS
# The round times all three modes at the slow and fast corners at once, one
# scene each, so that its repairs also serve the test modes, which no stage
# before it times for setup: run r19 missed 0.745 ns in shift on the reset
# bypass from the rst_core_n pad and 0.241 ns in mbist on port A of
# u_rx_fifo_ram. Each scene starts from the parasitics that sign-off
# extracted from the last final views at its corner, so that it sees the
# slack that sign-off reads.
eco_scenes $::env(ECO_PARASITICS)
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# BUFFER CHAINS
# Repair strings rebuffer cells one after another on a single path: run r23
# missed setup by 0.064 ns on the interpolator queue through thirteen buf_1
# in a row (1.35 ns), which the MBIST-mode repair after the tree had strung.
# Chains of three or more are taken out before the incremental routing
# starts, since the router stops on segments of nets that vanish while it
# runs (GRT-0267). The nets that now reach the former chains' loads are made
# new to it below, by reconnecting a load, so that it routes them again. A
# trial on run r23's database took out 159 cells and closed that path. A
# load may itself be a rebuffer cell that stays, where a chain forked: with
# such loads left out, run r27's round kept a net's old wire, which no
# longer reached its new loads, and sign-off's extraction found it open.
set chain_loads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend chain_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
}
remove_buffer_chains

# REPAIR
eco_begin
set block [ord::get_db_block]
set rejoined 0
foreach load $chain_loads {
  lassign $load inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::eco_before [$net getName]]} {
    continue
  }
  # A net still driven by a rebuffer cell kept its chain.
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  if {[string match rebuffer* $driver]} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  dict unset ::eco_before [$net getName]
  incr rejoined
}
puts "eco: $rejoined nets joined again after the buffer chains"

# USEFUL SKEW
# A core_clk register that misses setup, while the paths from its output and
# hold into it have room, gets a delay cell on its clock pin. Its clock stays
# within 0.45 ns of the earliest sink: with 0.5 ns the final layout of run
# r17 read 0.578 ns of skew against the 0.6 ns limit, and with 0.4 ns run
# r22 read 0.523 ns and missed setup on the interpolator by 0.061 ns.
set delay_cells {0.60 sg13g2_dlygate4sd3_1 0.30 sg13g2_dlygate4sd2_1 0.20 sg13g2_dlygate4sd1_1 0.10 sg13g2_buf_2}
set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"} {
    lappend arrivals $arrival
  }
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set late_groups [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  set data [get_pins -quiet [get_full_name $cell]/D]
  set output [get_pins -quiet [get_full_name $cell]/Q]
  if {[llength $data] != 1 || [llength $output] != 1 || [llength [get_property $pin clocks]] != 1} {
    continue
  }
  set setup [get_property $data slack_max]
  set hold [get_property $data slack_min]
  set spare [get_property $output slack_max]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $setup] || $setup >= 0.0 || ![string is double -strict $spare]
      || ![string is double -strict $hold] || ![string is double -strict $arrival]} {
    continue
  }
  set room [expr {min($earliest + 0.45 - $arrival, $spare - 0.3, $hold - 0.2, 0.1 - $setup)}]
  foreach {delay cell_name} $delay_cells {
    if {$room >= $delay} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend late_groups [list [[$iterm getNet] getName] $cell_name] $pin
      break
    }
  }
}
dict for {key pins} $late_groups {
  lassign $key net_name cell_name
  set driver {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $cell_name -load_pins $pins \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name clk_eco_late -net_name clk_eco_late_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
}
puts "eco: [dict size $late_groups] clock delay cells for [llength [concat {*}[dict values $late_groups]]] registers"

# CLOCK TRIM
# The clock check allows 0.6 ns between a clock's earliest and latest sink.
# Run r19 read 0.701 ns on core_clk and 0.614 ns on host_clk, and a trial
# without the clock delays above read the same: the register bridge's gated
# groups in both domains sit far from their gates, and their branches
# arrived 0.2 ns after every other sink once routed. Delaying the early
# sinks instead took 331 delay cells in a trial on run r19. So, latest sinks
# first, each tree buffer above a sink that arrives more than 0.55 ns after
# its clock's earliest sink is swapped for sg13g2_buf_16, where all the
# sinks below it arrive late enough to stay after the earliest one, setup
# into them keeps 0.15 ns and hold out of them 0.1 ns, and the buffer sits
# below a clock gate; a skew cell above such a sink is swapped for the next
# shorter one.

# The clock pins that a clock cell's output reaches through buffers, delay
# cells, inverters and clock gates, or through the cells given.
proc clock_sinks {inst {through {buf|dlygate|inv|slgcp}}} {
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
      if {[regexp "^sg13g2_($through)" [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc sink_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : {}}]
}

# A buffer that no clock gate stops switches in every workload, idle too,
# and a buf_16 there takes about 0.015 mW more than a buf_4: in run r41 the
# trim sized up 16 leaves of core_clk's far net, and idle rose from 14.9%
# to 15.9% of full-load read (budget 15%). Such buffers keep their size;
# their branches get the shorter skew cells below, and the second round
# lengthens the early branches instead.
set always_on {}
set queue [lmap pad {u_pad_s_core_clk u_pad_n_adc_clk u_pad_s_host_clk} {[[$block findInst $pad] findITerm p2c] getNet}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"
        && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] && ![dict exists $always_on [$inst getName]]} {
      dict set always_on [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "eco: [dict size $always_on] clock cells that no gate stops"
set trimmed 0
set shortened 0
set shorter_delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_buf_2}
foreach clock_name {core_clk host_clk adc_clk} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
        && [llength [get_property $pin clocks]] == 1 && [sink_arrival $pin] ne {}} {
      lappend sinks $pin
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $sinks {sink_arrival $pin}]]
  set late [lsort -real -decreasing -index 1 [lmap pin $sinks {
    expr {[sink_arrival $pin] > $earliest + 0.55 ? [list $pin [sink_arrival $pin]] : [continue]}}]]
  set tried {}
  foreach entry $late {
    set pin [lindex $entry 0]
    if {[sink_arrival $pin] <= $earliest + 0.55} {
      continue
    }
    # Up the clock path from the sink, nearest buffer first, as far as the
    # core cells go.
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
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master] && [lsearch -exact $tried [$driver getName]] < 0
          && ![dict exists $always_on [$driver getName]]} {
        lappend tried [$driver getName]
        set cone [clock_sinks $driver]
        set room [expr {[tcl::mathfunc::min {*}[lmap sink $cone {sink_arrival $sink}]] - $earliest - 0.3}]
        foreach sink $cone {
          set cell [get_full_name [get_cells -of_objects $sink]]
          foreach {pin_name property margin} {D slack_max 0.15 Q slack_min 0.1} {
            set data [get_pins -quiet $cell/$pin_name]
            if {[llength $data] == 1} {
              set slack [get_property $data $property]
              if {[string is double -strict $slack]} {
                set room [expr {min($room, $slack - $margin)}]
              }
            }
          }
        }
        if {$room > 0} {
          puts "eco: [$driver getName] $master to sg13g2_buf_16 for [llength $cone] $clock_name sinks"
          replace_cell [$driver getName] sg13g2_buf_16
          incr trimmed
        }
      } elseif {[dict exists $shorter_delay $master] && [lsearch -exact $tried [$driver getName]] < 0} {
        # A skew cell that the tree stage put above a branch whose wires
        # came out longer than the placement estimate: in run r41 the
        # registers of core_clk's far net arrived 0.6 ns after core_clk's
        # earliest sink behind a dlygate4sd2 above their branch. The cell is
        # swapped for the next shorter one and kept where, timed after the
        # swap, no sink below it arrives before the clock's earliest sink,
        # setup into the sinks keeps 0.15 ns and hold out of them 0.1 ns,
        # and neither the worst setup slack nor the worst hold slack falls.
        lappend tried [$driver getName]
        set cone [clock_sinks $driver]
        set before_setup [sta::worst_slack -max]
        set before_hold [sta::worst_slack -min]
        replace_cell [$driver getName] [dict get $shorter_delay $master]
        set kept [expr {[tcl::mathfunc::min {*}[lmap sink $cone {sink_arrival $sink}]] >= $earliest
                        && [sta::worst_slack -max] >= $before_setup - 0.0005
                        && [sta::worst_slack -min] >= min($before_hold, 0.1) - 0.0005}]
        foreach sink $cone {
          set cell [get_full_name [get_cells -of_objects $sink]]
          foreach {pin_name property margin} {D slack_max 0.15 Q slack_min 0.1} {
            set data [get_pins -quiet $cell/$pin_name]
            if {[llength $data] == 1} {
              set slack [get_property $data $property]
              if {[string is double -strict $slack] && $slack < $margin} {
                set kept 0
              }
            }
          }
        }
        if {$kept} {
          puts "eco: [$driver getName] $master to [dict get $shorter_delay $master] for [llength $cone] $clock_name sinks"
          incr shortened
        } else {
          replace_cell [$driver getName] $master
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
}
puts "eco: $trimmed clock buffers sized up, $shortened skew cells shortened"

# PORT A BRANCHES
# Port A of each FIFO SRAM takes its clock through a clock switch that both
# clocks reach, so the tree's skew step leaves its registers out, and this
# round's session reads them as core_clk sinks (the MBIST mode's clock), so
# the trim above never takes their host_clk side. In run r28 the receive
# FIFO's port A registers arrived last of all host_clk sinks in the final
# layout, 0.656 ns after the earliest (the clock tree check allows 0.6 ns),
# behind a buf_4 of 0.37 ns above the switch's host gate. Each buffer above
# a switch's host gate is therefore taken to sg13g2_buf_16 by the trim's
# rule: the sinks below it stay 0.3 ns after host_clk's earliest sink, setup
# into them keeps 0.15 ns and hold out of them 0.1 ns.
set host_sinks {}
foreach pin [all_registers -clock_pins -clock host_clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
      && [llength [get_property $pin clocks]] == 1 && [sink_arrival $pin] ne {}} {
    lappend host_sinks $pin
  }
}
set host_earliest [tcl::mathfunc::min {*}[lmap pin $host_sinks {sink_arrival $pin}]]
set port_a_trimmed 0
set port_a_sized [dict create]
foreach gate_name {u_core.u_rx_fifo.u_clock_switch.u_host_gate.u_cell u_core.u_tx_fifo.u_clock_switch.u_host_gate.u_cell} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "eco: no clock switch gate $gate_name"
  }
  set net [[$gate findITerm CLK] getNet]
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
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
      # Through the switch's OR gate as well, to port A's registers.
      set cone [clock_sinks $driver {buf|dlygate|inv|slgcp|or2}]
      set room [expr {[tcl::mathfunc::min {*}[lmap sink $cone {sink_arrival $sink}]] - $host_earliest - 0.3}]
      foreach sink $cone {
        set cell [get_full_name [get_cells -of_objects $sink]]
        foreach {pin_name property margin} {D slack_max 0.15 Q slack_min 0.1} {
          set data [get_pins -quiet $cell/$pin_name]
          if {[llength $data] == 1} {
            set slack [get_property $data $property]
            if {[string is double -strict $slack]} {
              set room [expr {min($room, $slack - $margin)}]
            }
          }
        }
      }
      if {$room > 0} {
        puts "eco: [$driver getName] $master to sg13g2_buf_16 above $gate_name for [llength $cone] sinks"
        replace_cell [$driver getName] sg13g2_buf_16
        dict set port_a_sized [$driver getName] 1
        incr port_a_trimmed
      } else {
        puts [format "eco: %s %s kept above %s, %.3f ns of room" [$driver getName] $master $gate_name $room]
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
puts "eco: $port_a_trimmed clock buffers sized up above the FIFO clock switches"

# ALWAYS-ON SIZES
# A buffer that no clock gate stops switches in every workload, and its
# internal power at core_clk's rate hardly depends on its load: in run r47
# the 38 buf_16 of the tree above the root gates took about 20 uW each in
# idle, a buf_8 there 10 uW and a buf_4 5 uW, and the cells that no gate
# stops drew 2.10 mW of idle's 3.40 mW (budget 15% of full-load read). Many
# of them drive a few loads nearby: clk_adc_clk_feed_119463 (buf_16) 10 fF,
# twelve buf_8 leaves 27 to 47 fF. So each such buffer whose cone holds at
# most 400 sinks, the largest first, takes the next smaller size (down to
# buf_2), again while it holds. A size is kept where, timed after the
# swap, every sink below it keeps its clock slew under the clock slew bound
# below (0.19 ns at the slow corner), no sink of any clock arrives before
# that clock's earliest sink or after its latest one (the FIFO SRAMs' port
# A sinks, which run on host_clk in the function mode and which this
# session reads as core_clk's, left out), no sink below it ends more than
# 0.55 ns after its clock's earliest sink or, if it already did, later than
# it was (the sizing itself, after the clock repeaters, says why), the
# setup slack of a register below stays above 0.15 ns or does not fall, its
# hold slack out stays above 0.1 ns or does not fall, and neither the worst
# setup slack, the total negative setup slack nor the worst hold slack gets
# worse. Buffers that the steps above sized up are left as they are.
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
  error "eco: the FIFO SRAMs' port A sinks were not found"
}
set ::clock_sinks_of [dict create]
foreach clock_name {core_clk host_clk adc_clk} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"
        && [llength [get_property $pin clocks]] == 1 && [sink_arrival $pin] ne {}
        && ![dict exists $port_a_sinks [[[sta::sta_to_db_pin $pin] getInst] getName]/[get_property $pin lib_pin_name]]} {
      lappend sinks $pin
    }
  }
  dict set ::clock_sinks_of $clock_name $sinks
}
proc sink_bounds {} {
  set bounds {}
  dict for {clock_name sinks} $::clock_sinks_of {
    set arrivals [lmap pin $sinks {sink_arrival $pin}]
    lappend bounds [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
  }
  return $bounds
}
proc sink_slacks {cone} {
  set slacks {}
  foreach sink $cone {
    set cell [get_full_name [get_cells -of_objects $sink]]
    foreach {pin_name property} {D slack_max Q slack_min} {
      set data [get_pins -quiet $cell/$pin_name]
      set slack [expr {[llength $data] == 1 ? [get_property $data $property] : {}}]
      lappend slacks [expr {[string is double -strict $slack] ? $slack : {}}]
    }
  }
  return $slacks
}

# CLOCK SLEW
# A clock gate (sg13g2_slgcp_1, the only size) or a delay cell that drives
# several registers apart gave them up to 173 ps of clock slew at the
# typical corner in run r19, against 150 ps. Each such leaf net whose slew
# exceeds 0.19 ns at the slow corner (about 0.12 ns typical) gets a buffer
# amid its registers.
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
    -buffer_name clk_eco_slew -net_name clk_eco_slew_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  puts "eco: clock buffer on $net_name for [llength $loads] loads"
}

# SRAM INPUT SLEW
# Nets that cross the interior coefficient SRAM pair or the east column are
# routed around them, longer than global routing had them, and reached SRAM
# inputs with up to 1.15 ns of slew against 0.595 ns in run r19. Each SRAM
# input over 0.45 ns gets a buffer beside its pin, whose own input allows
# 2.5 ns.
set sram_buffers 0
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.45} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name sram_slew -net_name sram_slew_net
      incr sram_buffers
      puts "eco: buffer for [get_full_name $pin] at [format %.3f $slew] ns"
    }
  }
}
puts "eco: $sram_buffers SRAM input buffers"

# LONG NETS
# A net that crosses the interior SRAM pair or the east column is routed
# around it: in run r19 a buf_1 drove 462 fF over such a detour, against a
# 300 fF limit, and gave its loads 2.97 ns of slew. Each net whose driver
# (a cell or an SRAM output) is over its capacitance limit, or whose loads
# are over their slew limit, gets a buffer on its routed wire, off the
# macros, that takes over all its loads: halfway along the wire, or beside
# the driver where no sizing can strengthen it (split_point below).
proc wire_points {wire} {
  # The routed path as a list of points in decoding order, with a break
  # (an empty element) wherever a new path starts.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend points {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

proc off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc halfway_point {wire} {
  set segments {}
  set total 0.0
  set last {}
  foreach point [wire_points $wire] {
    if {$point ne {} && $last ne {}} {
      lassign $last x0 y0
      lassign $point x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      lappend segments [list $x0 $y0 $x1 $y1 $length]
      set total [expr {$total + $length}]
    }
    set last $point
  }
  # Points every 5 um along the wire, the one nearest its middle that lies
  # off the macros.
  set step [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best {}
  set best_distance inf
  set walked 0.0
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 length
    for {set along 0.0} {$along <= $length} {set along [expr {$along + $step}]} {
      set fraction [expr {$length > 0 ? $along / $length : 0.0}]
      set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
      set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
      set distance [expr {abs($walked + $along - $total / 2.0)}]
      if {$distance < $best_distance && [off_macros $x $y]} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    set walked [expr {$walked + $length}]
  }
  return $best
}

# The point every 5 um along the wire, off the macros, that lies nearest to
# a location (the driver's pin).
proc near_point {wire x_pin y_pin} {
  set step [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best {}
  set best_distance inf
  set last {}
  foreach point [wire_points $wire] {
    if {$point ne {} && $last ne {}} {
      lassign $last x0 y0
      lassign $point x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      for {set along 0.0} {$along <= $length} {set along [expr {$along + $step}]} {
        set fraction [expr {$length > 0 ? $along / $length : 0.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
        set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        set distance [expr {abs($x - $x_pin) + abs($y - $y_pin)}]
        if {$distance < $best_distance && [off_macros $x $y]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    set last $point
  }
  return $best
}

# The driver of a net as an iterm, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A driver that no sizing can strengthen: an SRAM output, or a cell of a kind
# that the library has in no larger size (sg13g2_nand3_1, for one).
proc unsizable {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind size]} {
    return 0
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${kind}_$larger] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Where a net's new buffer goes: beside the driver's pin where no sizing can
# strengthen the driver, else halfway along the wire. In run r34 the SRAM
# output u_pulse_ram[2] A_DOUT[31] drove 184 fF against its 64 fF, and a
# nand3_1 drove 100 fF with 1.36 ns of slew up to a buffer halfway along the
# write path's root gate enable, which missed setup by 0.290 ns at sign-off.
proc split_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [unsizable $driver]} {
    lassign [$driver getAvgXY] found x y
    if {$found} {
      return [near_point [$net getWire] $x $y]
    }
  }
  return [halfway_point [$net getWire]]
}

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {5 * [$block getDbUnitsPerMicron]}]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set check_file $reports/7_1_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $check_file
set long_nets [dict create]
set file [open $check_file]
foreach line [split [read $file] \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] ni {CORE BLOCK}} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    dict set long_nets [$net getName] [list $net [get_nets -of_objects $pin]]
  }
}
close $file
dict for {net_name nets} $long_nets {
  lassign $nets net sta_net
  set point [split_point $net]
  if {$point eq {}} {
    continue
  }
  set loads [get_pins -of_objects $sta_net -filter "direction == input"]
  lassign $point x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name long_net -net_name long_net_net
  puts "eco: buffer on $net_name at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]]) for [llength $loads] loads"
}

# SLOW LONG NETS
# Sizing ends where a path's delay sits in a long wire: in run r22 the mbist
# path from the receive FIFO's read pointer synchronizer into port A of
# u_rx_fifo_ram kept an and3_2 driving 1,150 um of wire (0.97 ns) and
# missed by 0.162 ns at sign-off, where the round's own estimate had it met:
# the resizer drops the extracted parasitics of the nets at a cell that it
# sizes. So before any sizing, while every net still has sign-off's
# parasitics, each net of over 400 um of routed wire on a path with less
# than the round's margin gets a buffer halfway along its wire. So does a
# shorter net whose edge at the slow corner is slower than 0.6 ns: in a
# rerun of run r27's rounds at 6 threads, a nand3_1 (the kind's only size)
# drove the write path's root gate enable across the core with 1.12 ns of
# slew on 82 fF, and 9 fF more from the second round's routing took that
# path from +0.17 ns in the round to -0.062 ns at sign-off.
set slow_slew 0.6
proc wire_length {wire} {
  set total 0.0
  set last {}
  foreach point [wire_points $wire] {
    if {$point ne {} && $last ne {}} {
      set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
    }
    set last $point
  }
  return [expr {$total / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set split {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.15] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
        || [dict exists $split [$net getName]] || [dict exists $long_nets [$net getName]]} {
      continue
    }
    set length [wire_length [$net getWire]]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco: no slew at [get_full_name $pin]"
    }
    if {$length < 400 && $slew <= $slow_slew} {
      continue
    }
    dict set split [$net getName] 1
    set point [split_point $net]
    if {$point eq {}} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lassign $point x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name slow_net -net_name slow_net_net
    puts "eco: buffer on [$net getName] ([format %.0f $length] um, [format %.3f $slew] ns) at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]]) for [llength $loads] loads"
  }
}
puts "eco: [dict size $split] slow long nets"

# SLOW DRIVERS WITH NO LARGER SIZE
# The search above reaches the paths within the margin at this round's
# start, and a path with room here can lose it in the rounds after: in run
# r61 the register u_reg_bridge.core_addr[0] (sg13g2_sdfrbpq_2, the largest
# size of its kind) drove 307 fF with 1.03 ns of slew at this round's start,
# off every path that the search returned, and the later rounds could only
# list it as a slow driver that no size helps; its path into u_coef_ram[1]'s
# clock gate missed setup by 0.040 ns at sign-off. So every signal net whose
# driver has no larger size of its kind, whose edge at the slow corner is
# slower than 0.6 ns and whose driver pin has less than 0.3 ns of setup
# slack gets a buffer beside the driver that takes over all its loads. Delay
# cells, which are slow by purpose, keep their nets.
set weak_slack 0.3
set weak 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
      || [dict exists $split [$net getName]] || [dict exists $long_nets [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"
      || [regexp {^sg13g2_dlygate} [[[$driver getInst] getMaster] getName]] || ![unsizable $driver]} {
    continue
  }
  set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco: no timing pin for [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  set slew [get_property $pin slew_max]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slew] || $slew <= $slow_slew
      || ![string is double -strict $slack] || $slack >= $weak_slack} {
    continue
  }
  set point [split_point $net]
  if {$point eq {}} {
    puts "eco: slow driver kept, no place off the macros: [get_full_name $pin]"
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  lassign $point x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name weak_driver -net_name weak_driver_net
  puts "eco: buffer beside [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name],\
    [format %.3f $slew] ns, slack [format %.3f $slack] ns) at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]]) for [llength $loads] loads"
  incr weak
}
puts "eco: $weak slow drivers with no larger size buffered"

# LONG CLOCK NETS
# In trial r52 core_clk's latest sinks were u_pulse_ram[1]'s branch, 3.44 ns
# from the pad at the slow corner against 2.82 ns for the earliest (skew
# 0.618 ns, limit 0.6 ns): its gate buffer clk_gate_buffer19506 (buf_16)
# drives a single load 414 fF away at the SRAM's corner, with 0.22 ns of
# wire delay and 0.47 ns of slew at that load, which then takes 0.27 ns. A
# clock net with one load whose slew there exceeds 0.4 ns at the slow corner,
# and below which a sink arrives more than 0.55 ns after its clock's earliest
# sink, gets a buf_16 halfway along its routed wire, off the macros.
set clock_first [dict create]
foreach clock_name {core_clk host_clk adc_clk} {first last} [sink_bounds] {
  dict set clock_first $clock_name $first
}
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || $driver eq {} || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set load [lindex $loads 0]
  set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.4} {
    continue
  }
  set cone [clock_sinks $driver]
  set late 0
  foreach sink $cone {
    set arrival [sink_arrival $sink]
    set clocks [get_property $sink clocks]
    if {$arrival ne {} && [llength $clocks] == 1 && [dict exists $clock_first [get_name $clocks]]
        && $arrival > [dict get $clock_first [get_name $clocks]] + 0.55} {
      set late 1
      break
    }
  }
  if {!$late} {
    continue
  }
  set point [halfway_point [$net getWire]]
  if {$point eq {}} {
    continue
  }
  lassign $point x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name clk_eco_repeater -net_name clk_eco_repeater_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  puts "eco: clock repeater on [$net getName] at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]]), [format %.3f $slew] ns at its load"
  incr repeaters
}
puts "eco: $repeaters clock repeaters"

# ALWAYS-ON SIZES, the sizing itself
# It comes after the clock repeaters, so that the latest sink it keeps to is
# the one left once a long clock net has its repeater. In trial r58 it ran
# before them: core_clk's latest sinks then lay below clk_far_net, which had
# 0.52 ns of slew at its load (u_read_path.clear at 3.69 ns on sign-off's
# extraction of the first round's input), the sizing took 73 always-on
# buffers smaller up to that bound, clk_tree_120182 from buf_16 to buf_2
# among them, and once the repeater had brought that sink forward (3.14 ns)
# the branches below clk_tree_120182 were the latest, at 3.53 ns, and
# core_clk's skew 0.71 ns. In trial r60, with the sizing after the
# repeater, the session still timed the repeated net on the extraction from
# before its repeater, so the bound stayed there, clk_tree_120182 again went
# to buf_2, and core_clk read 2.826 to 3.518 ns after the round. So a size
# is also kept only where no sink below the buffer ends later than its
# clock's earliest sink plus 0.55 ns, or later than it was, if it already
# arrived after that: the same 0.55 ns after which the clock trim and the
# repeaters take a sink as late.
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
set sized_down 0
set candidates {}
dict for {name unused} $always_on {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $smaller [[$inst getMaster] getName]] && ![dict exists $port_a_sized $name]} {
    lappend candidates [list $name [lsearch -exact {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} [[$inst getMaster] getName]]]
  }
}
set bounds [sink_bounds]
set caps [dict create]
foreach clock_name [dict keys $::clock_sinks_of] {first last} $bounds {
  dict set caps $clock_name [expr {min($last, $first + 0.55)}]
}
foreach entry [lsort -integer -index 1 [lsort -index 0 $candidates]] {
  set name [lindex $entry 0]
  set cone [clock_sinks [$block findInst $name]]
  if {[llength $cone] == 0 || [llength $cone] > 400} {
    continue
  }
  set from [[[$block findInst $name] getMaster] getName]
  while {[dict exists $smaller [[[$block findInst $name] getMaster] getName]]} {
    set master [[[$block findInst $name] getMaster] getName]
    set before_state [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    set before_slacks [sink_slacks $cone]
    set before_arrivals [lmap sink $cone {sink_arrival $sink}]
    replace_cell $name [dict get $smaller $master]
    lassign $before_state wns tns whs
    set kept [expr {[sta::worst_slack -max] >= $wns - 0.0005 && [sta::total_negative_slack -max] >= $tns - 0.0005
                    && [sta::worst_slack -min] >= min($whs, 0.1) - 0.0005}]
    if {$kept} {
      foreach sink $cone {
        if {max([get_property $sink slew_max_rise], [get_property $sink slew_max_fall]) > 0.19} {
          set kept 0
          break
        }
      }
    }
    if {$kept} {
      foreach {first last} $bounds {first_after last_after} [sink_bounds] {
        if {$first_after < $first - 0.0005 || $last_after > $last + 0.0005} {
          set kept 0
        }
      }
    }
    if {$kept} {
      foreach sink $cone before $before_arrivals {
        set after [sink_arrival $sink]
        set clocks [get_property $sink clocks]
        if {$before eq {} || $after eq {} || [llength $clocks] != 1 || ![dict exists $caps [get_name $clocks]]} {
          continue
        }
        if {$after > max($before, [dict get $caps [get_name $clocks]]) + 0.0005} {
          set kept 0
          break
        }
      }
    }
    if {$kept} {
      foreach before $before_slacks after [sink_slacks $cone] margin [lrepeat [llength $cone] 0.15 0.1] {
        if {$before ne {} && $after ne {} && $after < $margin && $after < $before - 0.0005} {
          set kept 0
          break
        }
      }
    }
    if {!$kept} {
      replace_cell $name $master
      break
    }
  }
  set to [[[$block findInst $name] getMaster] getName]
  if {$to ne $from} {
    puts "eco: $name $from to $to for [llength $cone] sinks"
    incr sized_down
  }
}
puts "eco: $sized_down clock buffers that no gate stops sized down"

# The unbuffer move crashes the resizer on this database (a segmentation
# fault in stitchTrees), so the round leaves buffers in place. Rebuffering
# builds its trees from global routes, which a detailed-routed database does
# not hold for every net (RSZ-0074), so the round sizes and clones instead.
# Its 0.15 ns margin covers the gap between its estimate of the changed nets
# and sign-off's extraction (0.15 ns in run r17).
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 70 -skip_buffer_removal \
  -skip_buffering
# Rerouting the touched nets moves hold by up to 0.1 ns on nearby paths, so
# hold is repaired to that margin. On run r19's routed database 273
# endpoints of the three modes had less than 0.1 ns, and 4,612 less than
# 0.2 ns, mostly scan shift paths. Hold cells keep the setup margin of the
# round: in a trial on run r23's database two of them (1.3 ns) went onto a
# register read-back path that sign-off then read 0.060 ns short of setup.
repair_timing -hold -hold_margin 0.1 -setup_margin 0.15 -max_utilization 70 -max_buffer_percent 5

eco_end 7_1

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 7_1_eco
