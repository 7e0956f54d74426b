set project_root $::env(PROJECT_ROOT)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
source $project_root/flow/settings.tcl
set_thread_count $::env(NUM_CORES)

# LIBRARIES
proc read_lefs {} {
  global platform_dir sram_dir srams
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
}

proc read_libs {} {
  global platform_dir sram_dir srams
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
}

# The flow times the functional mode; shift and mbist are judged at sign-off.
proc read_constraints {} {
  global project_root platform_dir
  read_sdc $project_root/constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc open_stage {name} {
  global results
  read_db $results/$name.odb
  read_libs
  read_constraints
}

# repair_tie_fanout stacks the ties of unplaced loads at the core origin. Left
# there as placed cells, they start the placer from one corner.
proc unplace_core_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus NONE
    }
  }
}

# SCAN
# Chain i runs on clock i of this list, from scan_in[i] to scan_out[i].
set chain_clocks {core_clk host_clk adc_clk}

# The clock pins that a clock net traces back to through clock gates, logic
# and pads.
proc clock_roots {net depth} {
  if {$depth > 40} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName]]
  }
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      set port_net [[$inst findITerm pad] getNet]
      foreach bterm [$port_net getBTerms] {
        lappend roots [$bterm getName]
      }
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend roots {*}[clock_roots [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $roots]
}

# Cells added by a stage join the supply nets by the rules kept in the
# database.
proc save_stage {name} {
  global results
  global_connect
  write_db $results/$name.odb
}

# Signals stay on Metal1 to Metal5. Lower layers are derated most, because
# crowding Metal2 is what slows detailed routing on this kit.
proc set_routing {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}
