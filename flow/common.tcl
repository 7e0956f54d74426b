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

proc read_libs {{corners {slow fast}}} {
  global platform_dir sram_dir srams
  define_corners {*}$corners
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  foreach corner $corners {
    lassign [dict get $views $corner] cells pads sram_corner
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $platform_dir/lib/$pads.lib
    foreach sram $srams {
      read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_corner.lib
    }
  }
}

# The flow times the functional mode, and one stage the mbist mode's hold;
# shift is judged at sign-off.
proc read_constraints {{mode func}} {
  global project_root platform_dir
  read_sdc $project_root/constraints/$mode.sdc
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

# A synchronizer's first stage, which never ends a chain.
proc first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[string match *.meta\$* $name] || [string match *.stages\[0\]\$* $name]}]
}

# The pin of the pad on a port that faces the core (p2c or c2p).
proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inner [[$iterm getInst] findITerm $pin]
    if {$inner ne "NULL"} {
      return $inner
    }
  }
  error "port $port has no pad with pin $pin"
}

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
# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter
# of the platform's clock wire estimate, so the tree is balanced with theirs.
proc set_routing {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_wire_rc -clock -layers {Metal4 Metal5}
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# repair_timing can string dozens of rebuffer cells one after another on a
# single-load net and then still fail on the path, which costs 3 ns on the
# LMS tap paths. Such chains are taken out whole, and repair runs again.
proc remove_buffer_chains {{min_length 3}} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set followers {}
  dict for {name load} $next {
    dict set followers $load 1
  }
  set names {}
  dict for {name load} $next {
    if {[dict exists $followers $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  puts "buffer chains: removing [llength $names] rebuffer cells"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
