# Slews at the flops' asynchronous reset and set pins at the slow corner,
# from a final database and its extraction, for the run records:
#   RESET_DB=build/signoff/rdc_chip/layout/final.odb \
#   RESET_SPEF=build/signoff/rdc_chip/parasitics/slow_1p08V_125C.spef \
#   PROJECT_ROOT=$PWD openroad -no_init -exit -threads 2 scripts/reset_slews.tcl
# It prints the pin count, the worst slew and the pins over 0.3 ns, the
# deepest chain of buffers above a pin, and the worst recovery and removal
# slacks; it prints FAIL and exits 1 if a file is missing or no pin is found.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach file [list $::env(RESET_DB) $::env(RESET_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL reset slews: cannot read $file"
    exit 1
  }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(RESET_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RESET_SPEF)] 1]
read_spef $::env(RESET_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
sta::find_delays

set pins {}
set depth 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [get_pins [$inst getName]/$name]
    set levels 0
    set net [$iterm getNet]
    while {1} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      incr levels
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set depth [expr {max($depth, $levels)}]
  }
}
if {[llength $pins] == 0} {
  puts "FAIL reset slews: no reset or set pin"
  exit 1
}
set worst 0.0
set worst_pin {}
set over 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > 0.3} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "reset and set pins: %d, worst slew %.3f ns at %s, %d over 0.3 ns, deepest buffer chain %d" \
  [llength $pins] $worst $worst_pin $over $depth]
report_checks -to $pins -path_delay max -format end -group_path_count 3
report_checks -to $pins -path_delay min -format end -group_path_count 3
