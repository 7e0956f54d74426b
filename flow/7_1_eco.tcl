source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 6_1_fill
set_propagated_clock [all_clocks]
set_routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_false_path -hold -to [get_ports {laser_gate laser_lead* laser_trail* laser_level*}]
set block [ord::get_db_block]

# The router rips up wires of non-default-rule nets in an incremental run and
# leaves some of them open, so the trunk's rule is taken off for the round.
# Its wires keep their double width and spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Pins of a net with the place and master of each instance, to find the
# nets that a repair touched.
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

# PARASITICS
# The round starts from the parasitics that sign-off extracted from the last
# final views at each corner, so that it sees the slack that sign-off reads.
foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$view.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Cells that were already placed are locked, so that legalization moves only
# the new and resized ones.
remove_fillers
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# USEFUL SKEW
# A core_clk register that misses setup, while the paths from its output and
# hold into it have room, gets a delay cell on its clock pin. Its clock stays
# within 0.4 ns of the earliest sink, since with 0.5 ns the final layout of
# run r17 read 0.578 ns of skew against the 0.6 ns limit.
set delay_cells {0.60 sg13g2_dlygate4sd3_1 0.30 sg13g2_dlygate4sd2_1 0.20 sg13g2_dlygate4sd1_1 0.10 sg13g2_buf_2}
set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"} {
    lappend arrivals $arrival
  }
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set late_groups [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  set data [get_pins -quiet [get_full_name $cell]/D]
  set output [get_pins -quiet [get_full_name $cell]/Q]
  if {[llength $data] != 1 || [llength $output] != 1 || [llength [get_property $pin clocks]] != 1} {
    continue
  }
  set setup [get_property $data slack_max]
  set hold [get_property $data slack_min]
  set spare [get_property $output slack_max]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $setup] || $setup >= 0.0 || ![string is double -strict $spare]
      || ![string is double -strict $hold] || ![string is double -strict $arrival]} {
    continue
  }
  set room [expr {min($earliest + 0.4 - $arrival, $spare - 0.3, $hold - 0.2, 0.1 - $setup)}]
  foreach {delay cell_name} $delay_cells {
    if {$room >= $delay} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend late_groups [list [[$iterm getNet] getName] $cell_name] $pin
      break
    }
  }
}
dict for {key pins} $late_groups {
  lassign $key net_name cell_name
  set driver {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $cell_name -load_pins $pins \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name clk_eco_late -net_name clk_eco_late_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
}
puts "eco: [dict size $late_groups] clock delay cells for [llength [concat {*}[dict values $late_groups]]] registers"

# The unbuffer move crashes the resizer on this database (a segmentation
# fault in stitchTrees), so the round leaves buffers in place. Rebuffering
# builds its trees from global routes, which a detailed-routed database does
# not hold for every net (RSZ-0074), so the round sizes and clones instead.
# Its 0.15 ns margin covers the gap between its estimate of the changed nets
# and sign-off's extraction (0.15 ns in run r17).
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 70 -skip_buffer_removal \
  -skip_buffering
# Rerouting the touched nets moves hold by up to 0.1 ns on nearby paths, so
# hold is repaired to that margin.
repair_timing -hold -hold_margin 0.1 -max_utilization 70 -max_buffer_percent 5

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed loses its wires and is routed again.
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/7_1_congestion.rpt

detailed_route -output_drc $reports/7_1_route_drc.rpt -output_maze $results/7_1_maze.log -verbose 1

# ANTENNAS
# repair_antennas works from global routes, which no longer match the wires
# that this round routed again, and legalization put its diodes rows away
# from a crowded gate field, where they did not help. Each violating pin gets
# a diode beside it instead, the cells that legalization moves have their
# nets routed again, and the check repeats.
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

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/7_1_antennas.rpt] > 0} {incr round} {
  set before [net_pins]
  global_route -start_incremental
  foreach pin [violating_pins $reports/7_1_antennas.rpt] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set net [[$inst findITerm $pin_name] getNet]
    lassign [$inst getLocation] x y
    set diode [odb::dbInst_create $block $diode_master eco_diode_${round}_[$net getName]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$x - round(1.44 * $dbu)}] $y
    $diode setPlacementStatus PLACED
    puts "eco: diode for $pin"
  }
  detailed_placement
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/7_1_route_drc.rpt -output_maze $results/7_1_maze.log -verbose 1
}
check_antennas -report_file $reports/7_1_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 7_1_eco
