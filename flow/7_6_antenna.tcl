source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
read_db $results/7_5_clock.odb

# ANTENNA ROUND
# The router chooses the metal that joins each SRAM input's diode. Where it
# joins it through a higher metal than the wire at the pin, that wire runs
# without it: on run r71's final layout the diode of u_coef_ram[2]'s
# A_ADDR[7], one row below the halo, joined on Metal4, and the 32 um of
# Metal2 and 125 um of Metal3 at the pin read 222.1 on Metal3 in the strict
# antenna check (limit 200). flow/antenna_islands.py estimates each macro
# input's ratio from the routed wires and the LEF's gate areas; each input
# at or above $island_limit gets a buf_2 of its own in the free place
# nearest the pin past the halo, so that its net runs from the buffer's
# output, a driver joined on Metal1, to the pin alone. The pin's diode then
# stands beside the buffer's input, on the old net. An input whose setup
# slack is under $setup_room in any mode and corner, or that has no free
# place within reach, keeps its net and is listed.
set island_limit 190
set setup_room 0.3
set islands_report $reports/7_6_islands.rpt
set islands_after $reports/7_6_islands_after.rpt

proc antenna_islands {database report} {
  global island_limit project_root
  if {[catch {exec env ISLANDS_DB=$database ISLANDS_OUT=$report ISLANDS_MIN=$island_limit \
      openroad -python -exit $project_root/flow/antenna_islands.py 2>@1} output]} {
    error "antenna round: flow/antenna_islands.py failed: $output"
  }
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {![regexp {^antenna islands: \d+ nets read} [lindex $lines 0]]} {
    error "antenna round: $report has no summary line"
  }
  set pins {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^([0-9.]+) (Metal\d) (\S+) (\S+) (\S+)$} $line -> ratio layer pin master net]} {
      error "antenna round: unread line in $report: $line"
    }
    lappend pins [list $pin $ratio $layer]
  }
  return $pins
}

set flagged [antenna_islands $results/7_5_clock.odb $islands_report]
puts "antenna round: [llength $flagged] macro inputs at or above $island_limit ($islands_report)"

eco_scenes $::env(CLOCK_PARASITICS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_begin
macro_diode_sites $block
set master [[ord::get_db] findMaster sg13g2_buf_2]
set width [$master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
# The timing graph's pin of each macro input, by the database's name.
set sta_pins [dict create]
foreach macro_pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
  set db_pin [sta::sta_to_db_pin $macro_pin]
  dict set sta_pins [[$db_pin getInst] getName]/[[$db_pin getMTerm] getName] $macro_pin
}
set buffered 0
set kept 0
foreach entry $flagged {
  lassign $entry pin_name ratio layer
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna round: no pin $pin_name in the database"
  }
  if {![dict exists $sta_pins $pin_name]} {
    error "antenna round: no timing pin for $pin_name"
  }
  set pin [dict get $sta_pins $pin_name]
  # The worst setup slack at the pin over the session's modes and corners;
  # an unconstrained pin reads INF.
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    set slack ""
  }
  if {$slack ne "" && $slack < $setup_room} {
    puts "antenna round: $pin_name ($ratio on $layer) kept: setup slack [format %.3f $slack] ns"
    incr kept
    continue
  }
  # The free place nearest the pin past the halo, as for its diode.
  set box [$inst getBBox]
  lassign [macro_diode_centre [$iterm getBBox]] px py
  set gaps [list [expr {$py - [$box yMin]}] S [expr {[$box yMax] - $py}] N \
    [expr {$px - [$box xMin]}] W [expr {[$box xMax] - $px}] E]
  set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set reach_along [expr {round(30 * $dbu)}]
  set reach_out [expr {8 * $row_height}]
  switch $edge {
    S {set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $halo - $row_height}]
       set dx $reach_along; set dy $reach_out}
    N {set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $halo}]
       set dx $reach_along; set dy $reach_out}
    W {set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$py - $row_height / 2}]
       set dx $reach_out; set dy $reach_along}
    E {set x [expr {[$box xMax] + $halo}]; set y [expr {$py - $row_height / 2}]
       set dx $reach_out; set dy $reach_along}
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  set spot [macro_diode_spot $width $x $y $dx $dy]
  if {$spot eq {}} {
    puts "antenna round: $pin_name ($ratio on $layer) kept: no free place within reach"
    incr kept
    continue
  }
  lassign $spot sx sy orient
  set old_net [$iterm getNet]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] \
    -buffer_name antenna_buf -net_name antenna_buf_net]
  set db_buffer [sta::sta_to_db_inst $buffer]
  $db_buffer setOrient $orient
  $db_buffer setLocation $sx $sy
  $db_buffer setPlacementStatus PLACED
  macro_diode_take [$db_buffer getBBox]
  # The pin's diode stays on the old net, now for the buffer's input.
  foreach diode_iterm [$old_net getITerms] {
    set property [odb::dbStringProperty_find [$diode_iterm getInst] macro_pin]
    if {$property ne "NULL" && [$property getValue] eq "[$inst getName]/$mterm_name"} {
      $property setValue [$db_buffer getName]/A
    }
  }
  puts "antenna round: $pin_name ($ratio on $layer): [$db_buffer getName] at\
    ([format %.2f [expr {$sx / double($dbu)}]], [format %.2f [expr {$sy / double($dbu)}]]) um,\
    setup slack [expr {$slack eq "" ? "unconstrained" : [format %.3f $slack]}]"
  incr buffered
}
puts "antenna round: $buffered macro inputs buffered, $kept kept"
eco_end 7_6

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
save_stage 7_6_antenna
set after [antenna_islands $results/7_6_antenna.odb $islands_after]
puts "antenna round: [llength $after] macro inputs at or above $island_limit after the round ($islands_after)"
foreach entry $after {
  puts "antenna round: after the round [lindex $entry 0] reads [lindex $entry 1] on [lindex $entry 2]"
}
