source [file join [file dirname [info script]] macro_diodes.tcl]

# ECO ROUNDS ON THE ROUTED DATABASE
# Shared by the ECO round and the laser stage: a round opens with
# eco_begin, edits the netlist, and closes with eco_end, which legalizes the
# new and resized cells, routes the nets whose pins changed, mends antenna
# violations and fills the rows again.

# Pins of each net with the place and master of each instance, to find the
# nets that an edit touched.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# All three modes at the slow and fast corners in one session, one scene
# each, with the parasitics that sign-off extracted into $spef_dir.
# Every mode's constraints, its propagated clocks and the exceptions below
# are set before the scenes are made: with the scenes made first, the
# clocks stayed ideal in every scene in a trial, and with the two
# interleaved the func mode had no clocks.
# The laser outputs are left to the laser stage, which times them at one
# corner: with two corners in a session the forwarded laser_clk mixes them
# (a hold miss of 2.7 ns that sign-off does not see).
proc eco_scenes {spef_dir} {
  global platform_dir sram_dir srams project_root
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
  }
  set modes {func shift mbist}
  set corner_libs {}
  foreach corner {slow fast} {
    lassign [dict get $views $corner] cells pads sram_corner view
    set files [list $platform_dir/lib/$cells.lib $platform_dir/lib/$pads.lib]
    foreach sram $srams {
      lappend files $sram_dir/lib/${sram}_$sram_corner.lib
    }
    foreach file $files {
      read_liberty $file
    }
    dict set corner_libs $corner $files
    read_spef -name ${corner}_spef $spef_dir/$view.spef
  }
  foreach mode $modes {
    read_sdc -mode $mode $project_root/constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_false_path -setup -hold -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}]
  }
  foreach mode $modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef ${corner}_spef
    }
  }
  source $platform_dir/setRC.tcl
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  set_routing
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal5 0.10
  set_mode func
}

# Every net whose pins changed since $before loses its wires.
proc destroy_touched_wires {before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}

# The router rips up wires of non-default-rule nets in an incremental run and
# leaves some of them open, so the trunk's rule is taken off for the round.
# Its wires keep their double width and spacing.
proc eco_begin {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  remove_fillers
  set ::eco_before [net_pins]
  set ::eco_masters {}
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
}

# repair_antennas works from global routes, which no longer match the wires
# that a round routed again, and legalization put its diodes rows away from a
# crowded gate field, where they did not help. Each violating pin gets a
# diode beside it instead, the cells that legalization moves have their nets
# routed again, and the check repeats.
proc violating_pins {report} {
  set file [open $report]
  set pins {}
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

# OPEN NETS
# Detailed routing in a round can rip up the wires of a net that the round
# did not touch, where it mends a violation beside it, and leave it open:
# in run r35 the laser stage's routing took the last segments of
# core_clk_core (the trunk's end, which the trunk's rule no longer covers
# in the rounds) away from the write path's root gate, and sign-off's
# extraction of that layout found the net without parasitics. After each
# round's routing, every net whose wire has no point within a micron of
# each of its pins is routed again, and the stage stops if one stays open.
# On r35's databases this found core_clk_core after the laser stage and no
# net after the first round (4 s for all nets).
proc wire_reaches_pins {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  set reach [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set found 0
    foreach point $points {
      lassign $point x y
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
          && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] > 1 && ![wire_reaches_pins $net]} {
      lappend open $net
    }
  }
  return $open
}

proc route_open_nets {stage} {
  global results reports
  set open [open_nets]
  if {[llength $open] == 0} {
    puts "eco: every net reaches its pins"
    return
  }
  global_route -start_incremental
  foreach net $open {
    puts "eco: net [$net getName] does not reach all its pins, routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A pin connected again makes the net new to global routing.
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -output_maze $results/${stage}_maze.log -verbose 1
  set open [open_nets]
  if {[llength $open] > 0} {
    error "eco: nets still open after routing them again: [lmap net $open {$net getName}]"
  }
}

# The size of a cell's kind, at least four times its own where the library
# has one, else the largest; empty where there is none larger.
proc antenna_size {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> kind size]} {
    return ""
  }
  set larger {}
  foreach candidate {2 4 8 16} {
    if {$candidate > $size && [[ord::get_db] findMaster ${kind}_$candidate] ne "NULL"} {
      lappend larger $candidate
    }
  }
  if {$larger eq {}} {
    return ""
  }
  foreach candidate $larger {
    if {$candidate >= 4 * $size} {
      return ${kind}_$candidate
    }
  }
  return ${kind}_[lindex $larger end]
}

# Cells that were already placed stay locked, so that legalization moves only
# the new and resized ones; then the touched nets are routed again.
proc eco_end {stage} {
  global results reports
  set block [ord::get_db_block]
  # A cell that the round put on an SRAM's net gets its diode with the
  # round's other new cells (flow/macro_diodes.tcl).
  macro_diodes $stage
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [destroy_touched_wires $::eco_before] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -output_maze $results/${stage}_maze.log -verbose 1

  # ANTENNAS
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set ::eco_diodes 0
  set ::eco_diode_pins [dict create]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/${stage}_antennas.rpt] > 0} {incr round} {
    set before [net_pins]
    global_route -start_incremental
    foreach pin [violating_pins $reports/${stage}_antennas.rpt] {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        puts "eco: no pin $pin in the database for a diode; check_antennas below reports it if it stays"
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      # A diode that the router joins to the net only through a higher
      # metal does not count for the lower one: in run r34 three diodes
      # beside wire18736/A (a buf_2 at the end of 400 um of Metal2 beside
      # the interior SRAM pair) each joined through Metal3, and the pin kept
      # a ratio of 379 against 200 on Metal2 to sign-off. A pin that still
      # fails after its diode gets a larger cell of its kind as well, whose
      # larger gate area lowers the ratio (buf_8 has 3.4 times the gate
      # area of buf_2).
      if {[dict exists $::eco_diode_pins $pin]} {
        set larger [antenna_size [[$inst getMaster] getName]]
        if {$larger ne ""} {
          puts "eco: [$inst getName] [[$inst getMaster] getName] to $larger for the antenna at $pin"
          replace_cell [$inst getName] $larger
        }
      }
      dict set ::eco_diode_pins $pin 1
      lassign [$inst getLocation] x y
      # Two pins of one net may both need a diode, so the name counts them.
      set diode [odb::dbInst_create $block $diode_master eco_diode_${stage}_${round}_[incr ::eco_diodes]]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {$x - round(1.44 * $dbu)}] $y
      $diode setPlacementStatus PLACED
      puts "eco: diode for $pin"
    }
    detailed_placement
    destroy_touched_wires $before
    global_route -end_incremental
    detailed_route -output_drc $reports/${stage}_route_drc.rpt -output_maze $results/${stage}_maze.log -verbose 1
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt
  route_open_nets $stage
  report_macro_diodes $reports/${stage}_macro_diodes.rpt

  # FILL
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
}
