set database $::env(IR_DB)
set spef $::env(IR_SPEF)
set vcd $::env(IR_VCD)
set scope $::env(IR_SCOPE)
set scales $::env(IR_SCALES)
set sides $::env(IR_SIDES)
set out $::env(IR_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set supply 1.2                            ;# V, typical corner
set pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}

proc fail {message} {
  puts "FAIL ir: $message"
  exit 1
}

foreach file [list $database $spef $vcd] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# TYPICAL CORNER
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_db $database
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ACTIVITY
read_vcd -scope $scope $vcd
set annotation [sta::with_output_to_variable log {report_activity_annotation}]
if {![regexp {vcd\s+(\d+)} $log -> annotated] || ![regexp {unannotated\s+(\d+)} $log -> unannotated]} {
  fail "no annotation summary"
}

# On a database the count of unannotated pins can wrap below zero, when the
# dump annotates a few more pins than the tool counts.
if {$unannotated >= 2**63} {
  set unannotated [expr {$unannotated - 2**64}]
}
puts "pins annotated $annotated, unannotated $unannotated"

# The dumps must come from the netlist of this database. One from an older
# netlist of the same floorplan still annotates over 95% of the pins, but
# misses the cells that the later stages added.
if {$unannotated > 0.01 * ($annotated + $unannotated)} {
  fail "$unannotated pins have no activity from $vcd, which is not from this database's netlist"
}

# SOURCES
# Each rail is fed at its core supply pads alone, one on each side, on the
# TopMetal2 shape of the pad pin that lies nearest the core. For a VDD pad
# that is the shape over its inner rail, and a VSS pad has only the one at
# the bond edge. The source square is as wide as the shape, so it stays on
# the shape.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach {rail master} $pad_masters {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set edges [dict create \
      w [expr {[$box xMin] - [$die xMin]}] e [expr {[$die xMax] - [$box xMax]}] \
      s [expr {[$box yMin] - [$die yMin]}] n [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    if {[lsearch -exact $sides $side] < 0} {
      continue
    }
    set best {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $rail} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "TopMetal2"} {
          continue
        }
        set x [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
        set distance [expr {hypot($x - $core_x, $y - $core_y)}]
        set size [expr {min([$rect dx], [$rect dy])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y $size]
        }
      }
    }
    if {$best eq ""} {
      fail "[$inst getName] has no TopMetal2 shape on $rail"
    }
    dict lappend found $side [list [$inst getName] {*}[lrange $best 1 end]]
  }
  set lines {}
  foreach side $sides {
    set pads [expr {[dict exists $found $side] ? [dict get $found $side] : {}}]
    if {[llength $pads] != 1} {
      fail "[llength $pads] $master pads on side $side, where one must feed $rail"
    }
    lassign [lindex $pads 0] name x y size
    set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
    lappend lines [format "%.3f,%.3f,%.3f,%.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$size / $dbu}] $voltage]
    puts [format "source %s %s at %.1f %.1f um, %.1f um square" $rail $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [expr {$size / $dbu}]]
  }
  set file [open $out.$rail.loc w]
  puts $file [join $lines \n]
  close $file
}

# CELL POWER
# The tool takes each cell's power from the activity, pads included, and
# set_pdnsim_inst_power adds to that power rather than replacing it. A scaled
# run therefore adds the difference, and its drop must then scale with the
# power, since the grid is linear.
set scene [sta::cmd_scene]
set sinks {}
set cell_power 0.0
set pad_power 0.0
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL"} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set power [lindex [sta::instance_power $cell $scene] 3]
  lappend sinks [$inst getName] $power
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_power [expr {$pad_power + $power}]
  } else {
    set cell_power [expr {$cell_power + $power}]
  }
}

# GRID
# The worst node is read from the voltage file, which gives its place.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops {}
foreach scale [concat 1.0 $scales] {
  if {$scale != 1.0} {
    foreach {name power} $sinks {
      if {$power != 0.0} {
        set_pdnsim_inst_power -inst $name -power [expr {$power * ($scale - 1.0)}]
      }
    }
  }
  foreach rail {VDD VSS} {
    set voltages $out.$rail.x$scale.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $rail -vsrc $out.$rail.loc -voltage_file $voltages} message]} {
      fail "analyze_power_grid on $rail: $message"
    }
    if {![file readable $voltages]} {
      fail "analyze_power_grid wrote no $voltages"
    }
    set worst ""
    set count 0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      lassign [lrange $fields end-2 end] x y voltage
      if {![string is double -strict $voltage]} {
        fail "unparsed line in $voltages: $line"
      }
      set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
      if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop $x $y [join [lrange $fields 0 end-5] ,]]
      }
      incr count
    }
    close $file
    if {$count == 0} {
      fail "no node in $voltages"
    }
    lassign $worst drop x y instance
    if {$scale == 1.0} {
      dict set drops $rail $drop
    } elseif {abs($drop - $scale * [dict get $drops $rail]) > 0.01 * $scale * [dict get $drops $rail] + 1e-5} {
      fail [format "%s drop at %sx is %.2f mV, not %s times %.2f mV, so the scaled power did not reach the grid" \
        $rail $scale [expr {$drop * 1e3}] $scale [expr {[dict get $drops $rail] * 1e3}]]
    }
    puts [format "ir scale %s rail %s cells_mw %.3f pads_mw %.3f drop_mv %.2f drop_pct %.3f x %.1f y %.1f at %s" \
      $scale $rail [expr {$cell_power * $scale * 1e3}] [expr {$pad_power * $scale * 1e3}] [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}] $x $y $instance]
  }
}
