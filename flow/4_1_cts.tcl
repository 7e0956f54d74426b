source [file join [file dirname [info script]] common.tcl]
open_stage 3_4_detail_place
set_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of a clock below the given net, through gates, buffers and logic, up to
# the clock pins of registers and macros.
proc clock_nets_below {net} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_property $cell ref_name] 1
  }
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {[$master getName] eq "sg13g2_slgcp_1"} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
      } elseif {[dict exists $registers [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc pad_output_net {block pad} {
  return [[[$block findInst $pad] findITerm p2c] getNet]
}

# CORE CLOCK TRUNK
# Strong buffers carry core_clk from its pad at the south-west corner along
# the macro-free diagonal to the core centre. The last one is the root.
set trunk_cell sg13g2_buf_16
set trunk_stages 7
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pad_pin [[$block findInst u_pad_s_core_clk] findITerm p2c]
set pad_box [$pad_pin getBBox]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set start_y [expr {[$core yMin] + round(10 * $dbu)}]

# Each buffer goes in between the driver and the loads of the root net, so
# they are inserted from the pad inward.
set root_net [pad_output_net $block u_pad_s_core_clk]
set trunk_buffers {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / ($trunk_stages - 1)}]
  set x [expr {($start_x + $fraction * ($centre_x - $start_x)) / double($dbu)}]
  set y [expr {($start_y + $fraction * ($centre_y - $start_y)) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [$root_net getName] -location [list $x $y] \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_net_$stage]
  lappend trunk_buffers [$block findInst [get_full_name $buffer]]
}
set trunk_nets {}
foreach buffer $trunk_buffers {
  lappend trunk_nets [[$buffer findITerm A] getNet]
}
lappend trunk_nets $root_net
puts "core_clk trunk: [llength $trunk_buffers] buffers, root net [$root_net getName] with [llength [$root_net getITerms]] pins"

# ROOT GATES
# The read and write path root gates sit beside the trunk's last buffer and
# take its output directly, so that neither path waits for the tree that the
# other core_clk sinks get from a buffer of their own.
set root_gates {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" {u_core.u_*_path.u_*root*}] {
  set inst [$block findInst [get_full_name $gate]]
  if {[[$inst findITerm CLK] getNet] ne $root_net} {
    error "root gate [$inst getName] is not on the core_clk trunk"
  }
  lappend root_gates $inst
  $inst setLocation [expr {$centre_x + round(8 * $dbu) * [llength $root_gates]}] $centre_y
  puts "root gate [$inst getName]"
}
set other_loads {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
  if {[lsearch -exact [lmap inst $root_gates {$inst getName}] [get_full_name [get_cells -of_objects $pin]]] < 0} {
    lappend other_loads $pin
  }
}
set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [$root_net getName] -load_pins $other_loads \
  -location [list [expr {$centre_x / double($dbu)}] [expr {($centre_y / double($dbu)) - 8}]] \
  -buffer_name clk_core_root -net_name clk_core_root_net]
set core_tree_net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
puts "core_clk tree net [$core_tree_net getName] with [llength [$core_tree_net getITerms]] pins"

# GATE BUFFERS
# A gate cell is too weak to drive the wire to the middle of its registers,
# where the tree builder puts its first buffer, so each gate that feeds more
# than one cluster gets a buffer of its own beside it.
set gate_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 9} {
    continue
  }
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_gate_buffer -net_name clk_gate_net]
  lappend gate_buffers [sta::sta_to_db_inst $buffer]
}
detailed_placement

set held_locations {}
foreach buffer [concat $trunk_buffers $gate_buffers] {
  $buffer setPlacementStatus FIRM
  lappend held_locations $buffer [$buffer getLocation]
}

# The trunk gets double width and spacing. Routing keeps every clock net on
# Metal4 and Metal5.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers. Their clock pins come off for the build and go
# back on the net that fed them, ahead of that gate's tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off"

# TREES
set tree_nets [lrange [clock_nets_below $root_net] 1 end]
foreach pad {u_pad_n_adc_clk u_pad_s_host_clk} {
  lappend tree_nets {*}[clock_nets_below [pad_output_net $block $pad]]
}
set tree_names [lsort -unique [lmap net $tree_nets {$net getName}]]
puts "tree nets: [llength $tree_names]"

clock_tree_synthesis -clk_nets [join $tree_names] \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load -repair_clock_nets

foreach {iterm net} $sram_clocks {
  $iterm connect $net
}

# The tree builder moves a buffer that drives one of its roots toward that
# tree and leaves the gate output a long wire, so the buffers go back.
foreach {buffer location} $held_locations {
  $buffer setLocation {*}$location
}

# SKEW
# The builder balances each gated net on its own, so sinks behind one gate
# arrive earlier than those behind two. A leaf driver whose sinks are early
# gets a delay cell ahead of it, round by round, until its sinks are within
# the window of the latest sink of their clock. Early sinks that share a net
# with a gate or a tree buffer are first split off behind a buffer of their
# own, since a delay above a gate moves the late sinks too. Sinks behind a
# FIFO clock switch, which both clocks reach, are left out.
set_propagated_clock [all_clocks]
set skew_window 0.35
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set inserted 0
  foreach clock {core_clk adc_clk host_clk} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"
          || [llength [get_property $pin clocks]] != 1} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set sinks [get_full_name $pin] $arrival
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $sinks]]
    if {$round == 1} {
      puts "skew: latest $clock sink [lindex [lsort -stride 2 -index 1 -real $sinks] end-1]"
    }
    set drivers {}
    dict for {name arrival} $sinks {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      set driver_name [get_full_name $driver]
      if {![dict exists $drivers $driver_name] || $arrival > [lindex [dict get $drivers $driver_name] 1]} {
        dict set drivers $driver_name [list $driver $arrival]
      }
    }
    dict for {driver_name entry} $drivers {
      lassign $entry driver arrival
      set deficit [expr {$latest - $arrival}]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {$deficit < $skew_window || ![regexp {^sg13g2_(buf|dlygate|slgcp)} $master]} {
        if {$deficit >= $skew_window && $round == 1} {
          puts "skew: early driver $driver_name ($master) left as it is"
        }
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      set early_loads [lmap load $loads {expr {[dict exists $sinks [get_full_name $load]] ? $load : [continue]}}]
      if {[llength $early_loads] == [llength $loads]} {
        set delay_cell sg13g2_buf_1
        if {$deficit > 1.0} {
          set delay_cell sg13g2_dlygate4sd3_1
        } elseif {$deficit > 0.5} {
          set delay_cell sg13g2_dlygate4sd1_1
        }
        set input [get_pins -of_objects $cell -filter "direction == input && name != GATE && name != SCE"]
        insert_buffer -buffer_cell $delay_cell -load_pins $input -buffer_name clk_skew -location $location
      } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $early_loads -buffer_name clk_skew -location $location
      }
      incr inserted
    }
    puts [format "skew round %d, %s: %d sinks, %.3f to %.3f ns" $round $clock [dict size $sinks] \
      [tcl::mathfunc::min {*}[dict values $sinks]] $latest]
  }
  puts "skew round $round: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
}

detailed_placement
check_placement -verbose

# REPORTS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 4_1_cts
