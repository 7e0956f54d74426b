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
