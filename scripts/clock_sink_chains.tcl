# Clock arrival of every register and SRAM clock pin with one clock, at the
# slow corner in the func mode, for the run records: one line a pin with its
# clock, its pin, its arrival in ns, the setup and hold slack at D and at Q
# (or '-'), and the clock cells above it, nearest first.
#   CHAIN_DB=build/flow/results/6_2_final.odb CHAIN_SPEF=build/flow/results/6_final_slow.spef \
#   CHAIN_OUT=chains.tsv PROJECT_ROOT=$PWD openroad -no_init -exit -threads 2 scripts/clock_sink_chains.tcl
# It fails if a file is missing or no pin is written.
foreach name {CHAIN_DB CHAIN_SPEF CHAIN_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock sink chains: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHAIN_DB) $::env(CHAIN_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL clock sink chains: no $file"
    exit 1
  }
}
set ::env(FLOW_RESULTS) [file dirname $::env(CHAIN_DB)]
set ::env(FLOW_REPORTS) [file dirname $::env(CHAIN_OUT)]
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 2
}
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $::env(CHAIN_DB)
read_libs slow
read_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(CHAIN_SPEF)
set block [ord::get_db_block]
proc up {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set d 0} {$d < 40 && $net ne "NULL"} {incr d} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq "" || [[$drv getMaster] getType] ne "CORE"} break
    lappend chain "[$drv getName]:[string map {sg13g2_ {}} [[$drv getMaster] getName]]"
    set in ""
    foreach it [$drv getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set in [$it getNet] } }
    set net [expr {$in eq "" ? "NULL" : $in}]
  }
  return $chain
}
set f [open $::env(CHAIN_OUT) w]
set written 0
foreach pin [all_registers -clock_pins] {
  set c [get_property $pin clocks]
  if {[llength $c] != 1} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  set a [get_property $pin arrival_max_rise]
  if {![string is double -strict $a]} continue
  set dq ""
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach {pn pr} {D slack_max D slack_min Q slack_max Q slack_min} {
    set d [get_pins -quiet $cell/$pn]
    lappend dq [expr {[llength $d] == 1 ? [get_property $d $pr] : "-"}]
  }
  puts $f "[get_name $c]\t[get_full_name $pin]\t$a\t$dq\t[join [up [sta::sta_to_db_pin $pin]] { }]"
  incr written
}
close $f
if {$written == 0} {
  puts "FAIL clock sink chains: no clock pin written"
  exit 1
}
puts "clock sink chains: $written pins in $::env(CHAIN_OUT)"
