set database $::env(CHECK_INPUT)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set gate_cell sg13g2_slgcp_1
set tree_fanout 16                        ;# largest load count on a built tree's net
set latency_limit {core_clk 3.5}          ;# ns, from the pad
set skew_limit 0.6                        ;# ns, on every clock
set failures 0

proc fail {message} {
  puts "FAIL clock tree: $message"
  incr ::failures
}

foreach file [list $database {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
    exit 1
  }
}

# SLOW CORNER
read_db $database
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  puts "note: no SPEF given, so wires are estimated from placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TREE PRESENCE
# Without a tree the port net, or a gate output, carries every sink. Counted
# from the clock port through pads, buffers, inverters and gates up to the
# first register.
set stop_masters {}
foreach cell [all_registers -cells] {
  dict set stop_masters [get_property $cell ref_name] 1
}
foreach clock [all_clocks] {
  set port [get_name $clock]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set queue [list [$bterm getNet]]
  set seen {}
  set widest 0
  set widest_net ""
  set buffers 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([dict exists $stop_masters [$master getName]] && [$master getName] ne $gate_cell)} {
        continue
      }
      if {[$master getName] eq $gate_cell && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[string match {sg13g2_buf*} [$master getName]] || [string match {sg13g2_inv*} [$master getName]]} {
        incr buffers
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  puts "$port: $buffers buffers and inverters, widest net $widest_net with $widest loads"
  if {$widest > $tree_fanout} {
    fail "no clock tree on $port, net $widest_net drives $widest loads"
  }
}
if {$failures > 0} {
  exit 1
}

# INSERTION DELAY AND SKEW
# Sinks are the clock pins of flip-flops and macros. The late rising arrival
# at each is its insertion delay from the pad, since the clocks have no source
# latency.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $gate_cell} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] $arrival
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    continue
  }
  set times [lsort -real [dict get $arrivals $name]]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set skew [expr {$latest - $earliest}]
  puts [format "clock_latency_%s_ns %.3f" $name $latest]
  puts [format "clock_skew_%s_ns %.3f" $name $skew]
  puts [format "%s: %d sinks, insertion delay %.3f to %.3f ns" $name [llength $times] $earliest $latest]
  if {[dict exists $latency_limit $name] && $latest > [dict get $latency_limit $name]} {
    fail [format "%s insertion delay %.3f ns, limit %.2f ns" $name $latest [dict get $latency_limit $name]]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns, limit %.2f ns" $name $skew $skew_limit]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks reached by no clock or by several, for example [join [lrange $unclocked 0 2] {, }]"
}
if {[dict size $arrivals] == 0} {
  fail "no clock sink found"
}

if {$failures > 0} {
  exit 1
}
puts "PASS clock tree"
