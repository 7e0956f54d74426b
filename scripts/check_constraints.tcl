source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
read_db $database
read_libs
source $platform_dir/setRC.tcl

set failures {}

# CONSTRAINTS AS READ
# Every name in the SDC must match, so any warning while reading fails. The
# captured script runs in a scope of its own, so it gets the path as a value.
set sdc_file $project_root/constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
with_output_to_variable sdc_messages [list read_sdc $sdc_file]
if {[llength [all_clocks]] == 0} {
  lappend failures "sdc: $sdc_file defines no clock"
}
foreach line [split $sdc_messages \n] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    lappend failures "sdc: $line"
  }
}

# ENDPOINTS
# A port that carries a generated clock, such as laser_clk, is the reference
# of its outputs' budgets and needs none of its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks
}
set heading ""
foreach line [split $setup_messages \n] {
  set item [string trim $line]
  if {$item eq "" || $item in $clock_ports} {
    continue
  }
  if {[string match Warning:* $item]} {
    set heading $item
    continue
  }
  lappend failures "check_setup: $heading $item"
}

foreach failure [lrange $failures 0 49] {
  puts $failure
}
if {[llength $failures] > 0} {
  puts "constraints $mode: FAIL, [llength $failures] findings"
  exit 1
}
puts "constraints $mode: PASS"
