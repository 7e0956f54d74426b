source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CHECK_DB)

# Global placement overlaps cells with macros and halos until legalization, so
# an unlegalized database is checked without its cells' keep-outs.
set legalized [expr {![info exists ::env(CHECK_GLOBAL)] || !$::env(CHECK_GLOBAL)}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# Boxes are {x0 y0 x1 y1} in microns.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set tolerance 0.01
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# CORE
set expected_core [list $core_origin $core_origin [expr {$core_origin + $core_size}] \
  [expr {$core_origin + $core_size}]]
foreach got $core_box want $expected_core {
  if {abs($got - $want) > $tolerance} {
    fail "core is {$core_box}, the settings give {$expected_core}"
    break
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [expr {[llength $macro_plan] / 6}]} {
  fail "[llength $macros] macros in the design, [expr {[llength $macro_plan] / 6}] in the plan"
}

set planned {}
set wrapper_of_inst_reverse [dict create]
foreach {wrapper edge orient x y facing} $macro_plan {
  set found {}
  foreach inst $macros {
    if {[string first "$wrapper." [string map {\\ {}} [$inst getName]]] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$wrapper: [llength $found] macros match"
    continue
  }
  set inst [lindex $found 0]
  lappend planned $inst
  dict set wrapper_of_inst_reverse $wrapper [$inst getName]
  dict set wrapper_orient $wrapper $orient
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set name "$wrapper ([$inst getName])"

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance ||
      $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance} {
    fail "$name at {$box} leaves the core {$core_box}"
  }
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], the plan gives $orient"
  }

  # flush with its own core edge, or inside at its planned corner
  if {$edge eq "inside"} {
    foreach got [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}]] want [list $x $y] {
      if {abs($got - $want) > $tolerance} {
        fail "$name stands at [format {%.3f %.3f} [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}]], the plan gives $x $y"
        break
      }
    }
  } else {
    set gap [dict get [dict create \
      west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
      south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] $edge]
    if {abs($gap) > $tolerance} {
      fail "$name stands [format %.3f $gap] um off the $edge core edge"
    }
    set along [expr {$edge in {west east} ? $y0 - $core_y0 : $x0 - $core_x0}]
    set planned_along [expr {$edge in {west east} ? $y : $x}]
    if {$planned_along ne "-" && abs($along - $planned_along) > $tolerance} {
      fail "$name starts [format %.3f $along] um along the $edge edge, the plan gives $planned_along"
    }
  }

  # signal pins face the core centre
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_box [list [microns [$pin xMin]] [microns [$pin yMin]] [microns [$pin xMax]] [microns [$pin yMax]]]
    if {$pins_box eq ""} {
      set pins_box $pin_box
    } else {
      lassign $pins_box px0 py0 px1 py1
      lassign $pin_box qx0 qy0 qx1 qy1
      set pins_box [list [expr {min($px0, $qx0)}] [expr {min($py0, $qy0)}] \
        [expr {max($px1, $qx1)}] [expr {max($py1, $qy1)}]]
    }
  }
  lassign $pins_box px0 py0 px1 py1
  set distances [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
    south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
  set pin_side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$pin_side ne $facing} {
    fail "$name has its pins on its $pin_side side, facing away from the logic ($facing)"
  }

  # macro-free corridor of the clock trunk
  foreach free $macro_free {
    lassign $free fx0 fy0 fx1 fy1
    set free_box [list [expr {$core_x0 + $fx0}] [expr {$core_y0 + $fy0}] \
      [expr {$core_x0 + $fx1}] [expr {$core_y0 + $fy1}]]
    if {[overlap $box $free_box]} {
      fail "$name enters the macro-free box {$free}"
    }
  }
  puts [format "macro %-15s %-5s %-4s %9.3f %9.3f %9.3f %9.3f pins %s" $wrapper $edge \
    [$inst getOrient] {*}$box $pin_side]
}

# overlaps and halos between macros
foreach a $planned {
  foreach b $planned {
    if {$a eq $b || [string compare [$a getName] [$b getName]] > 0} {
      continue
    }
    set paired 0
    foreach pair $macro_pairs {
      set names {}
      foreach wrapper $pair {
        if {[dict exists $wrapper_of_inst_reverse $wrapper]} {
          lappend names [dict get $wrapper_of_inst_reverse $wrapper]
        }
      }
      if {[$a getName] in $names && [$b getName] in $names} {
        set paired 1
      }
    }
    if {[overlap [box_of $a] [box_of $b]]} {
      fail "[$a getName] overlaps [$b getName]"
    } elseif {!$paired && [overlap [grow [box_of $a] [expr {$macro_halo - $tolerance}]] [box_of $b]]} {
      fail "[$b getName] stands inside the halo of [$a getName]"
    }
  }
}

# KEEP-OUTS
# Each macro's halo is covered by a placement blockage, and no standard cell
# lies in a halo or outside the core.
foreach macro $planned {
  set covered 0
  set halo_box [grow [box_of $macro] [expr {$macro_halo - $tolerance}]]
  lassign $halo_box hx0 hy0 hx1 hy1
  set hx0 [expr {max($hx0, $core_x0)}]
  set hy0 [expr {max($hy0, $core_y0)}]
  set hx1 [expr {min($hx1, $core_x1)}]
  set hy1 [expr {min($hy1, $core_y1)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= $hx0 && [microns [$box yMin]] <= $hy0 &&
        [microns [$box xMax]] >= $hx1 && [microns [$box yMax]] >= $hy1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "the halo of [$macro getName] has no placement blockage"
  }
}

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {![string match CORE* $type]} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  if {!$legalized} {
    continue
  }
  set box [box_of $inst]
  if {![overlap $box $core_box] || [lindex $box 0] < $core_x0 - $tolerance ||
      [lindex $box 2] > $core_x1 + $tolerance} {
    fail "[$inst getName] lies outside the core"
  }
  foreach macro $planned {
    if {[overlap $box [grow [box_of $macro] [expr {$macro_halo - $tolerance}]]]} {
      fail "[$inst getName] lies in the halo of [$macro getName]"
      break
    }
  }
}

# UTILIZATION
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %d, %.0f um2; macros %.0f um2; core %.0f um2)" \
  [expr {100 * $utilization}] $cells $cell_area $macro_area $core_area]
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {$routed && $utilization < $min_routed_utilization} {
  fail [format "routed utilization %.1f%% is under %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $min_routed_utilization}]]
} elseif {!$routed && $utilization > $max_placed_utilization} {
  fail [format "utilization %.1f%% is over %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $max_placed_utilization}]]
}

# PADS
set entry_pads {}
foreach {side entries} $pad_sides {
  set previous {}
  foreach entry $entries {
    set inst [$block findInst $entry]
    if {$inst eq "NULL"} {
      set bterm [$block findBTerm $entry]
      if {$bterm eq "NULL"} {
        fail "pad $entry: no such port or instance"
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          set inst [$iterm getInst]
        }
      }
    }
    if {$inst eq "NULL"} {
      fail "pad $entry: no pad cell"
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set die [$block getDieArea]
    set edges [dict create south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}] \
      west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}]]
    set found [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    if {$x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1} {
      set found core
    }
    if {$found ne $side} {
      fail "pad $entry ([$inst getName]) is on the $found side, the pinout gives $side"
    }
    set position [expr {$side in {south north} ? $x : $y}]
    if {$previous ne "" && $position <= $previous} {
      fail "pad $entry is out of order on the $side side"
    }
    set previous $position
    if {$side in {south west} && [$block findInst $entry] eq "NULL"} {
      lappend entry_pads $side $entry $inst
    }
  }
}

# PAD ENTRIES
# A south or west signal wire runs into the core from its pad's core-side
# pin. Within the entry depth it may meet no SRAM, except that a west wire
# crosses an upright one on Metal5. A pad listed with a jog must have clear
# edge within its listed distance, and no other pad may need one.
set entry_depth 150.0
proc entry_blocked {side position} {
  foreach macro $::planned {
    lassign [box_of $macro] x0 y0 x1 y1
    if {$side eq "south"} {
      set hit [expr {$x0 - 1.0 < $position && $position < $x1 + 1.0 && $y0 < $::core_y0 + $::entry_depth}]
    } else {
      set hit [expr {$y0 - 1.0 < $position && $position < $y1 + 1.0 && $x0 < $::core_x0 + $::entry_depth}]
      if {$hit && [$macro getOrient] in {R90 R270 MXR90 MYR90}} {
        set hit 0
      }
    }
    if {$hit} {
      return [$macro getName]
    }
  }
  return ""
}
foreach {side entry inst} $entry_pads {
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {p2c c2p}} {
      set pin [$iterm getBBox]
      set pin_box [list [microns [$pin xMin]] [microns [$pin yMin]] [microns [$pin xMax]] [microns [$pin yMax]]]
    }
  }
  if {$pin_box eq ""} {
    fail "pad $entry ([$inst getName]) has no core-side pin"
    continue
  }
  lassign $pin_box px0 py0 px1 py1
  set position [expr {$side eq "south" ? ($px0 + $px1) / 2 : ($py0 + $py1) / 2}]
  set blocker [entry_blocked $side $position]
  if {$blocker eq ""} {
    if {[dict exists $pad_jogs $entry]} {
      fail "pad $entry is listed with a jog but faces open core edge"
    }
    continue
  }
  if {![dict exists $pad_jogs $entry]} {
    fail "pad $entry faces $blocker at [format %.1f $position] um, with no listed jog"
    continue
  }
  set limit [dict get $pad_jogs $entry]
  set jog {}
  for {set step 1.0} {$step <= $limit} {set step [expr {$step + 1.0}]} {
    foreach candidate [list [expr {$position - $step}] [expr {$position + $step}]] {
      set low [expr {$side eq "south" ? $core_x0 : $core_y0}]
      set high [expr {$side eq "south" ? $core_x1 : $core_y1}]
      if {$candidate > $low && $candidate < $high && [entry_blocked $side $candidate] eq ""} {
        set jog $step
        break
      }
    }
    if {$jog ne ""} {
      break
    }
  }
  if {$jog eq ""} {
    fail "pad $entry faces $blocker and has no clear edge within its listed [format %.0f $limit] um"
  } else {
    puts [format "pad %s jogs %.0f um past %s" $entry $jog $blocker]
  }
}

# ROUTING LAYERS
# Signals stay between the settings' layers: no signal wire or via above them.
lassign $signal_layers lowest highest
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $highest] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [$layer getName], above $highest"
      break
    }
  }
}

# SUPPLIES
# Every supply pin is on a net, and each core supply net is one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "power grid $net: $message"
  }
}

# SCAN CHAINS
# Before stitching every scan input is tied low and nothing is judged. Once
# any is stitched, each chain must run from its scan_in pad through flops of
# its own clock to its scan_out pad.
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  set scan_in_pin [$inst findITerm SCD]
  if {$scan_in_pin eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  set net [$scan_in_pin getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/SCD is on no net"
    continue
  }
  set driver_tie 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set driver_tie 1
    }
  }
  if {!$driver_tie} {
    incr stitched
  }
}
# Loads of a net, seen through the buffers that repair puts on scan wires.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

if {$stitched == 0} {
  puts "scan chains: not stitched, [llength $scan_flops] scan flops tied"
} else {
  set chained 0
  foreach index {0 1 2} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
      set p2c [[$iterm getInst] findITerm p2c]
      if {$p2c ne "NULL"} {
        set net [$p2c getNet]
      }
    }
    set length 0
    set visited [dict create]
    while {1} {
      set next {}
      foreach iterm [scan_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        break
      }
      dict set visited [$next getName] 1
      incr length
      set roots [clock_roots [[$next findITerm CLK] getNet] 0]
      if {[lindex $chain_clocks $index] ni $roots} {
        fail "scan chain $index holds [$next getName], clocked from {$roots}"
      }
      set net [[$next findITerm Q] getNet]
    }
    set reaches_out 0
    foreach iterm [scan_loads $net] {
      if {[[$iterm getMTerm] getName] eq "c2p" &&
          [string match "*scan_out*$index*" [[$iterm getInst] getName]]} {
        set reaches_out 1
      }
    }
    if {!$reaches_out} {
      fail "scan chain $index stops after $length flops short of scan_out\[$index\]"
    }
    puts "scan chain $index: $length flops"
    incr chained $length
  }
  if {$chained != [llength $scan_flops]} {
    fail "chains hold $chained of [llength $scan_flops] scan flops"
  }
}

# VERDICT
foreach failure [lrange $failures 0 99] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan $database: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_floorplan $database: PASS"
