set netlist $::env(POWER_NETLIST)
set vcd $::env(POWER_VCD)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set scope $::env(POWER_SCOPE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

foreach file [list $netlist $vcd {*}$spef] {
  if {![file readable $file]} {
    puts "FAIL power: cannot read $file"
    exit 1
  }
}

# TYPICAL CORNER
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design rdc_chip
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
}

# ACTIVITY
# Pins that the dump misses would take the default activity, so most of the
# design must be annotated.
read_vcd -scope $scope $vcd
set annotation [sta::with_output_to_variable log {report_activity_annotation}]
if {![regexp {vcd\s+(\d+)} $log -> annotated] || ![regexp {unannotated\s+(\d+)} $log -> unannotated]} {
  puts "FAIL power: no annotation summary"
  exit 1
}
puts "pins annotated $annotated, unannotated $unannotated"
if {$unannotated > 0.05 * ($annotated + $unannotated)} {
  puts "FAIL power: $unannotated pins have no activity from $vcd"
  exit 1
}

report_power > $::env(POWER_REPORT)

# Standard cells are the sequential, combinational and clock groups.
set groups {}
set report [open $::env(POWER_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
        internal switching leakage total]} {
    dict set groups $group $total
  }
}
close $report
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    puts "FAIL power: no $group row in $::env(POWER_REPORT)"
    exit 1
  }
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts [format "standard_cell_power_mw %.4f" [expr {$cells * 1e3}]]

# INSTANCES
# Every cell's power is written with its group, its part in the clock network
# and its unit. The groups must add up to those of the report, so that the
# breakdown is the same power as the figure above.
if {![info exists ::env(POWER_INSTANCES)]} {
  exit 0
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Synthesis keeps the unit in the names of registers, gates and macros only.
# Any other cell is counted with the unit that its outputs drive, as shared
# when they drive several units and as none when they drive nothing.
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match PAD* [[$inst getMaster] getType]]} {
    dict set units $name pads
  } elseif {[regexp {^u_core\.(u_[A-Za-z0-9_]+)(\\?\[[0-9]+\\?\])?\.} $name -> unit]} {
    dict set units $name $unit
  } elseif {[string match u_core.* $name]} {
    dict set units $name rdc_core
  }
}

proc unit_of {inst} {
  set name [$inst getName]
  if {[dict exists $::units $name]} {
    return [dict get $::units $name]
  }
  dict set ::units $name ""
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set unit [unit_of [$load getInst]]
        if {$unit ne ""} {
          dict set found $unit 1
        }
      }
    }
  }
  set unit [expr {[dict size $found] == 0 ? "none" : [dict size $found] > 1 ? "shared" : [dict keys $found]}]
  dict set ::units $name $unit
  return $unit
}

# A clock cell is one whose outputs all drive clock nets. Skew cells are the
# delay cells of the tree and the buffers that the tree builder names so.
proc role_of {inst master} {
  set outputs 0
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]} {
        incr clocked
      }
    }
  }
  if {$outputs == 0 || $clocked < $outputs} {
    return [expr {[dict exists $::registers [$inst getName]] ? "register" : "logic"}]
  }
  if {[string match sg13g2_dlygate* $master] || [string match clk_skew* [$inst getName]]} {
    return "skew cell"
  }
  if {[string match *lgcp* $master]} {
    return "clock gate"
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return "tree buffer"
  }
  return "clock logic"
}

set sums {Sequential 0.0 Combinational 0.0 Clock 0.0 Macro 0.0 Pad 0.0}
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tmaster\tgroup\trole\tunit\tinternal_w\tswitching_w\tleakage_w"
foreach cell [get_cells *] {
  if {[$cell liberty_cell] eq "NULL"} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set group Pad
    set role pad
  } elseif {[[$inst getMaster] isBlock]} {
    set group Macro
    set role sram
  } else {
    set role [role_of $inst $master]
    set group [expr {$role eq "register" ? "Sequential" : $role eq "logic" ? "Combinational" : "Clock"}]
  }
  dict set sums $group [expr {[dict get $sums $group] + $total}]
  puts $table [join [list [$inst getName] $master $group $role [unit_of $inst] $internal $switching $leakage] \t]
}
close $table

# The report rounds to three digits.
foreach group {Sequential Combinational Clock Macro Pad} {
  set reported [dict get $groups $group]
  set summed [dict get $sums $group]
  if {abs($summed - $reported) > 0.01 * abs($reported) + 1e-6} {
    puts [format "FAIL power: the cells of group %s add up to %.4g W, the report gives %.4g W" $group $summed $reported]
    exit 1
  }
}
puts "instances written to $::env(POWER_INSTANCES)"
