source [file join [file dirname [info script]] common.tcl]
open_stage 3_4_detail_place
set_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_cell sg13g2_slgcp_1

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
      if {[$master getName] eq $::gate_cell} {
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

# Nets that the tree builds are typed CLOCK, since the parasitics estimate
# gives the clock wire RC (Metal4 and Metal5, where the router puts them)
# only to nets of that type and the signal RC, four times as resistive, to
# every other.
proc mark_clock_nets {} {
  set count 0
  foreach pad {u_pad_s_core_clk u_pad_n_adc_clk u_pad_s_host_clk} {
    foreach net [clock_nets_below [pad_output_net $pad]] {
      $net setSigType CLOCK
      incr count
    }
  }
  return $count
}

proc pad_output_net {pad} {
  return [[[$::block findInst $pad] findITerm p2c] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Inserts a buffer between a net's driver and the given loads, at a point in
# microns, and returns the new buffer's instance.
proc buffer_loads {loads cell x y name} {
  if {[llength $loads] == 0} {
    return NULL
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [sta::sta_to_db_inst $buffer]
}

# CORE CLOCK TRUNK
# Three strong buffers carry core_clk from its pad at the south-west corner
# along the macro-free diagonal to the core centre. A buffer's own delay is
# most of a stage's, so stages are as long as the slew allows.
set trunk_cell sg13g2_buf_16
set trunk_stages 3
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pad_box [[[$block findInst u_pad_s_core_clk] findITerm p2c] getBBox]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set start_y [expr {[$core yMin] / $dbu + 10}]

# Each buffer goes in between the driver and the loads of the root net, so
# the root net keeps its name and ends at the last buffer.
set root_net [pad_output_net u_pad_s_core_clk]
set trunk_buffers {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / ($trunk_stages - 1)}]
  set x [expr {$start_x + $fraction * ($centre_x - $start_x)}]
  set y [expr {$start_y + $fraction * ($centre_y - $start_y) - ($stage == $trunk_stages - 1 ? 12 : 0)}]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [$root_net getName] -location [list $x $y] \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_net_$stage]
  lappend trunk_buffers [sta::sta_to_db_inst $buffer]
}
set trunk_nets [lmap buffer $trunk_buffers {[$buffer findITerm A] getNet}]
lappend trunk_nets $root_net
puts "core_clk trunk: [llength $trunk_buffers] buffers, root net [$root_net getName]"

# The trunk gets double width and spacing. Routing keeps every clock net on
# Metal4 and Metal5.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Clock gates on a net, FIFO clock switches aside.
proc gate_loads {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $::gate_cell
        && [[$iterm getMTerm] getName] eq "CLK" && ![string match *u_clock_switch.* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# ROOT GATES
# The read and write path root gates sit beside the trunk's last buffer and
# take its output directly. The root net's other loads go behind a buffer of
# their own, whose net is gathered into the field below.
set root_gates {}
foreach gate [get_cells -filter "ref_name == $gate_cell" {u_core.u_*_path.u_*root*}] {
  set inst [sta::sta_to_db_inst $gate]
  if {[[$inst findITerm CLK] getNet] ne $root_net} {
    error "root gate [$inst getName] is not on the core_clk trunk"
  }
  lappend root_gates $inst
  $inst setLocation [um [expr {$centre_x + 24.0 * [llength $root_gates]}]] [um [expr {$centre_y - 12}]]
  $inst setPlacementStatus PLACED
}
set other_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $root_gates [$iterm getInst]] < 0} {
    lappend other_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set core_loads [buffer_loads $other_loads sg13g2_buf_16 $centre_x [expr {$centre_y - 16}] clk_core_loads]
set hubs [list [[$core_loads findITerm X] getNet] [list $centre_x $centre_y]]
foreach gate $root_gates {
  lappend hubs [[$gate findITerm GCLK] getNet] [list $centre_x $centre_y]
}

# ADC AND HOST CLOCK FEEDS
# Each pad drives a strong buffer halfway to the middle of that clock's gates,
# which drives one there, where their field goes.
foreach pad {u_pad_n_adc_clk u_pad_s_host_clk} {
  set net [pad_output_net $pad]
  set gates [gate_loads $net]
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set sum_x [expr {$sum_x + $x / $dbu}]
    set sum_y [expr {$sum_y + $y / $dbu}]
  }
  set hub_x [expr {$sum_x / [llength $gates]}]
  set hub_y [expr {$sum_y / [llength $gates]}]
  set pad_box [[[$block findInst $pad] findITerm p2c] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
  set name [string map {u_pad_n_ {} u_pad_s_ {}} $pad]
  foreach {stage x y} [list 0 [expr {($pad_x + $hub_x) / 2}] [expr {($pad_y + $hub_y) / 2}] 1 $hub_x $hub_y] {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location [list $x $y] \
      -buffer_name clk_${name}_feed_$stage -net_name clk_${name}_feed_net_$stage
  }
  lappend hubs $net [list $hub_x $hub_y]
  puts [format "%s: hub at %.0f %.0f for %d gates" $name $hub_x $hub_y [llength $gates]]
}

# GATE FIELDS
# The builder balances each gated net on its own and sees a gate as a sink,
# so a register behind two gates waits for two trees in a row. Gates of the
# top two levels are therefore moved into a field at their clock's hub, where
# the nets between them are short, and each gated net gets its one tree from
# there. The other loads of a net that feeds gates go behind a buffer at the
# hub, so that its tree starts there as well.
proc gather_loads {net hub_x hub_y} {
  set gates {}
  foreach gate [gate_loads $net] {
    set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
    if {![string is double -strict $slack] || $slack >= $::gate_slack} {
      lappend gates $gate
    }
  }
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $gates $inst] < 0} {
      lappend others [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set far [buffer_loads $others sg13g2_buf_16 $hub_x [expr {$hub_y - 8}] clk_far]
  return [list $gates $far]
}

# A moved gate's clock comes about a nanosecond earlier than its registers',
# and its enable has further to go, so a gate whose enable has less slack
# than this with ideal clocks stays where it is.
set gate_slack 2.0
estimate_parasitics -placement
set field_gates {}
foreach {hub_net hub} $hubs {
  lassign $hub hub_x hub_y
  set queue [list $hub_net]
  set level 0
  while {[llength $queue] > 0 && $level < 2} {
    set next {}
    foreach net $queue {
      lassign [gather_loads $net $hub_x $hub_y] gates far
      foreach gate $gates {
        lappend field_gates $gate [list $hub_x $hub_y]
        set output [[$gate findITerm GCLK] getNet]
        if {[llength [gate_loads $output]] > 0} {
          lappend next $output
        }
      }
    }
    set queue $next
    incr level
  }
}

# Gates go on a grid around the hub, each with room for a buffer beside it.
set slots {}
foreach {gate hub} $field_gates {
  dict lappend slots $hub $gate
}
dict for {hub gates} $slots {
  lassign $hub hub_x hub_y
  set columns [expr {int(ceil(sqrt([llength $gates] / 3.0)))}]
  set index 0
  foreach gate $gates {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$hub_x + 24.0 * ($column - $columns / 2.0)}]
    set y [expr {$hub_y + 7.56 * ($row - [llength $gates] / $columns / 2.0)}]
    $gate setLocation [um $x] [um $y]
    $gate setPlacementStatus PLACED
    incr index
  }
  puts [format "gate field at %.0f %.0f: %d gates in %d columns" $hub_x $hub_y [llength $gates] $columns]
}

# GATE BUFFERS
# A gate cell is too weak to drive the wire from the field to its registers,
# so each gate whose net leaves the field gets a strong buffer beside it.
set gate_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_cell} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set moved [expr {[lsearch -exact $field_gates $inst] >= 0}]
  set root [expr {[lsearch -exact $root_gates $inst] >= 0}]
  if {!$moved && !$root && [llength [$net getITerms]] <= 9} {
    continue
  }
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {$x / $dbu + 9}] [expr {$y / $dbu}]] \
    -buffer_name clk_gate_buffer -net_name clk_gate_net]
  lappend gate_buffers [sta::sta_to_db_inst $buffer]
}
puts "[llength $gate_buffers] gate buffers"

# EARLY SINKS
# The registers on core_clk's far net run in every workload, idle included.
# Built into one tree with the far net's gates they come about 1.2 ns before
# core_clk's latest sinks, and the skew step puts a delay cell on nearly
# every leaf. They go behind one more buffer on the far net instead, so that
# their tree starts where the far net's tree ends and its buffer levels take
# most of that delay.
set direct_buffers {}
foreach iterm [[[$core_loads findITerm X] getNet] getITerms] {
  set far [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match clk_far* [$far getName]]} {
    continue
  }
  set registers {}
  foreach load [[[$far findITerm X] getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [$master getName] ne $gate_cell && ![$master isBlock]} {
      lappend registers [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  if {[llength $registers] > 0} {
    lassign [$far getLocation] x y
    lappend direct_buffers [buffer_loads $registers sg13g2_buf_16 [expr {$x / $dbu}] [expr {$y / $dbu - 8}] clk_direct]
    puts "[llength $registers] registers of [$far getName] behind a buffer of their own"
  }
}
detailed_placement

foreach inst [concat $trunk_buffers $gate_buffers $direct_buffers $root_gates [dict keys $field_gates]] {
  $inst setPlacementStatus FIRM
}

# TREES
# Each clock net below a hub gets a tree of its own, built from the sinks up:
# the loads are cut into groups of at most eight by halving along the longer
# side, and each group gets a buffer at its middle, until the driver has at
# most eight loads. Every load of a net so passes the same number of
# buffers, and a tree with 200 sinks needs three levels, where the tree
# builder's binary H-tree took five.
proc bisect {items size {max_span 1e9}} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $width + $height <= $max_span)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set groups [expr {int(ceil($count / double($size)))}]
  if {$groups == 1} {
    set first [expr {$count / 2}]
  } else {
    set first [expr {int(round($count * ($groups / 2) / double($groups)))}]
  }
  return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $size $max_span] \
            [bisect [lrange $sorted $first end] $size $max_span]]
}

proc build_tree {net} {
  set level 0
  set last 0
  while {!$last} {
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
      }
    }
    if {[llength $items] == 0} {
      return $level
    }
    # Sinks are grouped within 200 um as well, since a leaf buffer that drives
    # a few registers spread over the core breaks the clock slew limit.
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 8 && ($level > 0 || $span <= 200)} {
      # A driver far from its few loads gets one more buffer among them.
      lassign [[driver_of $net] getLocation] driver_x driver_y
      set distance [tcl::mathfunc::max {*}[lmap item $items {
        expr {abs([lindex $item 1] - $driver_x / $::dbu) + abs([lindex $item 2] - $driver_y / $::dbu)}
      }]]
      if {$distance < 100} {
        return $level
      }
      set items [list $items]
      set last 1
      # A logic cell or a clock gate (the OR and the gates of a FIFO clock
      # switch) is too weak for that wire: its buffer goes beside it instead.
      # A switch driving a buffer 250 to 300 um away read over 1 ns of slew
      # and 0.9 to 1.1 ns of delay once routed.
      set driver [driver_of $net]
      if {![regexp {^sg13g2_(buf|dlygate|inv|IOPad)} [[$driver getMaster] getName]]} {
        buffer_loads [lmap item [lindex $items 0] {
          set iterm [lindex $item 0]
          get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }] sg13g2_buf_16 [expr {$driver_x / $::dbu + 6}] [expr {$driver_y / $::dbu}] clk_tree_$level
        return [expr {$level + 1}]
      }
    } else {
      set items [bisect $items 8 [expr {$level == 0 ? 200 : 1e9}]]
    }
    foreach group $items {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]

      # The clock tree's buffers take most of the power that every workload
      # shares, so each gets the weakest cell that drives its group's span.
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$level == 0} {
        set cell [expr {$span < 80 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      } else {
        set cell [expr {$span < 150 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
      }
      set pins [lmap item $group {
        set iterm [lindex $item 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      buffer_loads $pins $cell $x $y clk_tree_$level
    }
    incr level
  }
  return $level
}

set tree_nets {}
foreach {hub_net hub} $hubs {
  lappend tree_nets {*}[clock_nets_below $hub_net]
}
set tree_names [lsort -unique [lmap net $tree_nets {$net getName}]]
set levels {}
foreach name $tree_names {
  dict incr levels [build_tree [$block findNet $name]]
}
puts "trees: [llength $tree_names] nets, by levels [lsort -integer -stride 2 $levels]"

# A gate buffer whose loads all lie within 250 um after the trees are built
# drives them as a buf_8, which takes half the power of a buf_16 on every
# clock edge the gate passes.
set weaker [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach buffer $gate_buffers {
  lassign [$buffer getLocation] buffer_x buffer_y
  set farthest 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set farthest [expr {max($farthest, (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu))}]
    }
  }
  if {$farthest < 250.0} {
    $buffer swapMaster $weaker
    incr resized
  }
}
puts "$resized of [llength $gate_buffers] gate buffers resized to buf_8"
detailed_placement
set_propagated_clock [all_clocks]
puts "[mark_clock_nets] clock nets"

# Every register sink of a clock with its arrival, the latest arrival among
# the sinks below each clock cell, found by walking up from each sink, and
# the clock's latest sink.
proc clock_arrivals {clock} {
  set sinks {}
  set sink_nets {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::gate_cell
        || [llength [get_property $pin clocks]] != 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival
      dict set sink_nets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set below {}
  dict for {name arrival} $sinks {
    set drivers [list [driver_of [dict get $sink_nets $name]]]
    while {[llength $drivers] > 0} {
      set drivers [lassign $drivers driver]
      if {$driver eq "NULL" || [[$driver getMaster] getType] ne "CORE"} {
        continue
      }
      set driver_name [$driver getName]
      if {[dict exists $below $driver_name] && [dict get $below $driver_name] >= $arrival} {
        continue
      }
      dict set below $driver_name $arrival
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && !([[$driver getMaster] getName] eq $::gate_cell && [[$input getMTerm] getName] ne "CLK")} {
          lappend drivers [driver_of [$input getNet]]
        }
      }
    }
  }
  return [list $sinks $below [tcl::mathfunc::max {*}[dict values $sinks]]]
}

# Clock cells that no gate stops, reached from a pad through buffers alone.
proc ungated_cells {} {
  set cells {}
  set seen {}
  set queue [lmap pad {u_pad_s_core_clk u_pad_n_adc_clk u_pad_s_host_clk} {pad_output_net $pad}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master getType] ne "CORE"
          || [$master getName] eq $::gate_cell || [$inst findITerm X] eq "NULL"} {
        continue
      }
      dict set cells [$inst getName] 1
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  return $cells
}

# SKEW
# Delay goes in as high in each tree as it can: a cell whose latest sink is
# early by more than the window gets a delay cell at its clock input, round
# by round, so a gate's whole tree moves together. Early sinks that
# share a net with later loads are first split off behind a buffer of their
# own. Sinks behind a FIFO clock switch, which both clocks reach, are left
# out.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}


# Each delay cell is given with its delay at the slow corner under a light
# load, so that one cell of the right size goes in where a chain of buf_2
# cells used to, one a round.
set skew_window 0.25
set delay_cells {
  0.60 sg13g2_dlygate4sd3_1
  0.30 sg13g2_dlygate4sd2_1
  0.20 sg13g2_dlygate4sd1_1
  0.0 sg13g2_buf_2
}
for {set round 1} {$round <= 8} {incr round} {
  mark_clock_nets
  estimate_parasitics -placement
  set inserted 0
  foreach clock {core_clk adc_clk host_clk} {
    lassign [clock_arrivals $clock] sinks below latest

    # Top-down from the pad's net.
    set pad [dict get {core_clk u_pad_s_core_clk adc_clk u_pad_n_adc_clk host_clk u_pad_s_host_clk} $clock]
    set queue [list [pad_output_net $pad]]
    set targets {}
    set splits {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      set early_sinks {}
      set late_loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin_name $name/[[$iterm getMTerm] getName]
        if {[dict exists $sinks $pin_name]} {
          if {$latest - [dict get $sinks $pin_name] >= $skew_window} {
            lappend early_sinks [get_pins $pin_name]
          } else {
            incr late_loads
          }
        } elseif {[dict exists $below $name] && $iterm eq [clock_input $inst]} {
          set deficit [expr {$latest - [dict get $below $name]}]
          if {$deficit >= $skew_window} {
            lappend targets $iterm $deficit
          } else {
            incr late_loads
            lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]] getNet]
          }
        }
      }
      if {[llength $early_sinks] > 0 && $late_loads > 0} {
        lappend splits $net $early_sinks
      }
    }

    foreach {iterm deficit} $targets {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      foreach {threshold cell} $delay_cells {
        if {$deficit - $skew_window / 2 > $threshold} {
          break
        }
      }
      # Behind a gate with a single load the delay goes after the gate, so
      # that it stops with the gate's clock.
      set pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[[$inst getMaster] getName] eq $gate_cell} {
        set output [[$inst findITerm GCLK] getNet]
        set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] == 1} {
          set load [lindex $loads 0]
          set pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      buffer_loads $pins $cell [expr {$x / $dbu}] [expr {$y / $dbu}] clk_skew
      incr inserted
    }
    # A split below no gate runs in idle too, and a buf_4 drives its few
    # nearby sinks.
    set ungated [ungated_cells]
    foreach {net pins} $splits {
      set driver [driver_of $net]
      lassign [$driver getLocation] x y
      set split_cell [expr {[dict exists $ungated [$driver getName]] ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      buffer_loads $pins $split_cell [expr {$x / $dbu}] [expr {$y / $dbu}] clk_skew
      incr inserted
    }
    puts [format "skew round %d, %s: %d sinks, %.3f to %.3f ns, %d delay cells, %d splits" $round $clock \
      [dict size $sinks] [tcl::mathfunc::min {*}[dict values $sinks]] $latest \
      [expr {[llength $targets] / 2}] [expr {[llength $splits] / 2}]]
  }
  if {$inserted == 0} {
    break
  }
}

# USEFUL SKEW
# A core_clk register whose data path is short of slack, while the paths from
# its output have slack to spare, takes its clock later: up to the latest sink
# and 0.1 ns past it, so the spread stays within the skew window plus 0.1 ns.
# Hold into it must cover the added delay. Placement parasitics read about
# 0.5 ns better than global routing, so registers within 0.2 ns are taken.
set late_limit 0.1
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] ? $arrival : 0.0}
}]]
set late_groups [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $gate_cell || [llength [get_property $pin clocks]] != 1} {
    continue
  }
  set data [get_pins -quiet [get_full_name $cell]/D]
  set output [get_pins -quiet [get_full_name $cell]/Q]
  if {[llength $data] != 1 || [llength $output] != 1} {
    continue
  }
  set setup [get_property $data slack_max]
  set hold [get_property $data slack_min]
  set spare [get_property $output slack_max]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $setup] || $setup >= 0.2 || ![string is double -strict $spare]
      || ![string is double -strict $hold] || ![string is double -strict $arrival]} {
    continue
  }
  set room [expr {min($latest + $late_limit - $arrival, $spare - 0.3, $hold - 0.2)}]
  set chosen ""
  foreach {delay cell_name} $delay_cells {
    if {$room >= max($delay, 0.1)} {
      set chosen $cell_name
      break
    }
  }
  if {$chosen eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend late_groups [list [[$iterm getNet] getName] $chosen] $pin
}
dict for {key pins} $late_groups {
  lassign $key net_name chosen
  lassign [[driver_of [$block findNet $net_name]] getLocation] x y
  buffer_loads $pins $chosen [expr {$x / $dbu}] [expr {$y / $dbu}] clk_late
}
puts "useful skew: [dict size $late_groups] delay cells for [llength [concat {*}[dict values $late_groups]]] registers"
mark_clock_nets

# Buffers inserted on the trunk's last net take its non-default rule along to
# their own nets, and the rule belongs to the trunk alone.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $trunk_nets $net] < 0} {
    $net setNonDefaultRule NULL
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
