set design $::env(CHECK_INPUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set clock_ports {core_clk adc_clk host_clk}
set gate_cell sg13g2_slgcp_1
set target_pct 90.0

if {![file readable $design]} {
  puts "FAIL clock gating: cannot read $design"
  exit 1
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
if {[file extension $design] ne ".odb"} {
  read_verilog $design
  link_design rdc_chip
}
set block [ord::get_db_block]

# REGISTERS
# Register cells are known by their masters, so instance names need no
# escaping. Every register stops the walk. Only edge-triggered standard cells
# count, so SRAM macros and the latch of the gate stay out of the share.
set stop_masters {}
foreach cell [all_registers -cells] {
  dict set stop_masters [get_property $cell ref_name] 1
}
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  dict set clock_pin_of [get_property $cell ref_name] [get_property $pin lib_pin_name] 1
}
set flop_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $clock_pin_of [$master getName]]} {
    continue
  }
  foreach pin_name [dict keys [dict get $clock_pin_of [$master getName]]] {
    dict set flop_pins "[$inst getName]/$pin_name" 0
  }
}
set flop_count [dict size $flop_pins]
if {$flop_count == 0} {
  puts "FAIL clock gating: no flip-flop found in $design"
  exit 1
}

# WALK FROM THE CLOCK PORTS
# A state is a net and whether a gate lies behind it. A flop pin reached
# ungated on any path counts as ungated.
set reached {}
set seen {}
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "FAIL clock gating: no port $port"
    exit 1
  }
  lappend queue [list [$bterm getNet] 0]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue state]
  if {[dict exists $seen $state]} {
    continue
  }
  dict set seen $state 1
  lassign $state net gated
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin_name [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {[$master getName] eq $gate_cell} {
      if {$pin_name ne "CLK"} {
        continue
      }
      set next_gated 1
    } elseif {[dict exists $stop_masters [$master getName]]} {
      set full "$name/$pin_name"
      if {[dict exists $flop_pins $full]} {
        if {[dict exists $reached $full]} {
          dict set reached $full [expr {[dict get $reached $full] && $gated}]
        } else {
          dict set reached $full $gated
        }
      }
      continue
    } elseif {[$master isBlock]} {
      continue
    } else {
      set next_gated $gated
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] $next_gated]
      }
    }
  }
}

# SHARE
set gated_count 0
foreach {pin gated} $reached {
  incr gated_count $gated
}
set unreached [expr {$flop_count - [dict size $reached]}]
set share [expr {100.0 * $gated_count / $flop_count}]
puts "flip-flops $flop_count"
puts "behind a clock gate $gated_count"
puts "not reached from a clock port $unreached"
puts [format "clock_gating_share_pct %.1f" $share]
if {$share < $target_pct} {
  puts [format "FAIL clock gating: %.1f%% of flip-flops behind a clock gate, at least %.0f%% required" $share $target_pct]
  exit 1
}
puts "PASS clock gating"
