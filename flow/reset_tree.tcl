# RESET TREES
# Procedures of the repair stage that rebuild the reset nets as trees.

# MACROS
# The SRAMs with their placement halos, {x0 y0 x1 y1} in um. No wire of a
# signal crosses an SRAM on the horizontal layers, which its obstructions
# and the macro grid's Metal5 straps fill, so a reset net with loads on both
# sides of one must route around it. In trial r57, the first tree builder on
# run r56's scan-chain database, 23 reset nets did (8 of r56's chains), and
# the incremental global route inside the repair after global routing then
# stopped with a net left over the receive FIFO's SRAM (GRT-0232).
proc macro_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  return $boxes
}

# The axis (1 for x, 2 for y) and the middle of a macro that lies between
# loads {handle x y}: some loads on each side of it along that axis, and the
# loads' extent across overlapping it. Empty if there is none.
proc macro_cut {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::reset_macros {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx0 && $x1 > $bx1 && $y1 > $by0 && $y0 < $by1} {
      return [list 1 [expr {($bx0 + $bx1) / 2.0}]]
    }
    if {$y0 < $by0 && $y1 > $by1 && $x1 > $bx0 && $x0 < $bx1} {
      return [list 2 [expr {($by0 + $by1) / 2.0}]]
    }
  }
  return {}
}

# A point inside a macro's box moves to the nearest edge of that box.
proc off_macros {x y} {
  foreach box $::reset_macros {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$x - $bx0}] [expr {$bx0 - 1.0}] $y] [list [expr {$bx1 - $x}] [expr {$bx1 + 1.0}] $y] \
                   [list [expr {$y - $by0}] $x [expr {$by0 - 1.0}]] [list [expr {$by1 - $y}] $x [expr {$by1 + 1.0}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Loads {handle x y} go in groups of at most size, each within max_span (width
# plus height), by halving along the longer side. Loads on both sides of a
# macro are first parted at it, unless cut is 0. This grew from a copy of
# bisect in flow/4_1_cts.tcl, so that the clock tree stage can change its own.
proc split_loads {items size {max_span 1e9} {cut 1}} {
  set count [llength $items]
  if {$count > 1 && $cut} {
    set parting [macro_cut $items]
    if {[llength $parting] > 0} {
      lassign $parting index middle
      set low [lmap item $items {expr {[lindex $item $index] < $middle ? $item : [continue]}}]
      set high [lmap item $items {expr {[lindex $item $index] >= $middle ? $item : [continue]}}]
      return [concat [split_loads $low $size $max_span $cut] [split_loads $high $size $max_span $cut]]
    }
  }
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
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $size $max_span $cut] \
            [split_loads [lrange $sorted $first end] $size $max_span $cut]]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Output pins of core cells that reach asynchronous reset or set pins through
# buffers alone. The pad nets into the synchronizers are left out.
proc reset_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach name {RESET_B SET_B} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [output_of [$iterm getNet]]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [output_of [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE"} {
        dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
      }
    }
  }
  return [lmap name [lsort [dict keys $drivers]] {dict get $drivers $name}]
}

# A tree's nets from its root down through buffers.
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [input_loads [lindex $nets $index]] {
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

# A tree is built from its loads up: groups of at most reset_fanout loads,
# within reset_span at the lowest level and reset_upper_span above, each
# behind a buffer at its middle, until one buffer beside the driver takes the
# last few. Loads too far apart to share a group go in pairs. A driver whose
# few loads lie within reset_reach keeps them.
set reset_fanout 8                       ;# the library's fanout limit
set reset_span 250.0
set reset_upper_span 800.0
set reset_reach 100.0
proc build_reset_tree {driver} {
  set net [$driver getNet]
  set level 0
  while {1} {
    set items [lmap iterm [input_loads $net] {list $iterm {*}[pin_point $iterm]}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $::reset_fanout && ($level > 0 || $span <= $::reset_span)} {
      lassign [pin_point $driver] driver_x driver_y
      set distance [tcl::mathfunc::max {*}[lmap x $xs y $ys {expr {abs($x - $driver_x) + abs($y - $driver_y)}}]]
      if {$level == 0 && $distance < $::reset_reach} {
        return 0
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list $driver_x $driver_y] \
        -buffer_name reset_root -net_name reset_root_net
      return [expr {$level + 1}]
    }
    set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set groups [split_loads $items $::reset_fanout [expr {$level == 0 ? $::reset_span : $::reset_upper_span}]]
    if {[llength $groups] == [llength $items]} {
      set groups [split_loads $items 2]
    }
    if {[llength $groups] == [llength $items]} {
      set groups [split_loads $items 2 1e9 0]
    }
    foreach group $groups {
      lassign [off_macros [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}] \
                 [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]] x y
      insert_buffer -buffer_cell $cell -load_pins [lmap item $group {sta_pin [lindex $item 0]}] \
        -location [list $x $y] -buffer_name reset_tree_$level -net_name reset_tree_net_$level
    }
    incr level
  }
}

# A logic cell that drives its tree through one buffer. The timer gives that
# short net the slew of the cell's arc from test_mode as well, although the
# mode holds test_mode, so the net is not judged against the limit.
proc reset_stub {net} {
  set loads [input_loads $net]
  return [expr {![is_buffer [[output_of $net] getInst]] && [llength $loads] == 1
                && [is_buffer [[lindex $loads 0] getInst]]}]
}

# Worst slew at the loads of a net, over the corners.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [input_loads $net] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name [sta_pin $iterm]]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Total capacitance of a net at the slow corner, in pF.
proc net_cap {net} {
  set sta_net [get_nets -of_objects [sta_pin [output_of $net]]]
  return [expr {[sta::Net_capacitance $sta_net [sta::find_scene slow] max] * 1e12}]
}

# Prints a tree's loads, buffers, levels, worst slew and largest net
# capacitance, and returns the slew and the capacitance.
proc report_reset_tree {driver} {
  set loads 0
  set levels 0
  set slew 0.0
  set cap 0.0
  set nets 0
  set queue [list [$driver getNet] 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    incr nets
    if {![reset_stub $net]} {
      set slew [expr {max($slew, [net_slew $net])}]
    }
    set cap [expr {max($cap, [net_cap $net])}]
    foreach iterm [input_loads $net] {
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}]
      } else {
        incr loads
        set levels [expr {max($levels, $depth)}]
      }
    }
  }
  puts [format "reset tree of %s: %d loads, %d buffers, %d levels, %.3f ns, %.3f pF" \
    [[$driver getInst] getName] $loads [expr {$nets - 1}] $levels $slew $cap]
  return [list $slew $cap]
}
