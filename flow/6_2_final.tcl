source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
# The filled database, or the ECO round's when the Makefile passes it
open_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_1_fill"}]
set_propagated_clock [all_clocks]
global_connect

# VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v

# PARASITICS
# The platform's RC settings, which the constraints read, give the vias a
# tenth of the resistance that the kit's technology LEF gives them (Via1 to
# Via4 2 ohm against 20, TopVia1 0.4 against 4, TopVia2 0.22 against 2.2),
# and set_layer_rc writes them into the database. The extraction took the
# vias at those values: in trial r49 the clock tree check read core_clk's
# skew at 0.598 ns on it and at 0.635 ns on sign-off's extraction of the
# same views, which takes the LEF's values. So the cut layers take the
# LEF's values back here, for the extraction alone: the placement and
# routing estimates before it keep the platform's.
proc lef_cut_resistances {file} {
  set values [dict create]
  set layer ""
  set cut 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set values $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  return $values
}
set cut_resistances [lef_cut_resistances $platform_dir/lef/sg13g2_tech.lef]
foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $cut_resistances $layer]} {
    error "final: no resistance for $layer in the technology LEF"
  }
}
dict for {layer value} $cut_resistances {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  puts "final: $layer [format %.3f [$tech_layer getResistance]] to $value ohm for extraction"
  $tech_layer setResistance $value
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef

# CORNER PARASITICS
# With the LEF's vias this extraction equals sign-off's nominal one line for
# line (trial r50). Sign-off takes the slow corner's wires at that
# capacitance times 1.12 and the fast corner's at 0.88, through the SPEF's
# capacitance unit (its corners note: the rules are nominal only), and in
# trial r50 the clock tree check read core_clk's skew 0.626 ns on the
# nominal extraction and 0.663 ns on sign-off's slow one. The corner copies
# serve the clock tree check, which times the slow corner, and the third ECO
# round.
proc write_corner_spef {nominal corner_file scale} {
  set in [open $nominal]
  set out [open $corner_file w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set done 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$done} {
    error "final: no *C_UNIT 1 PF line in $nominal"
  }
}
write_corner_spef $results/6_final.spef $results/6_final_slow.spef 1.12
write_corner_spef $results/6_final.spef $results/6_final_fast.spef 0.88

# REPORTS
set timing_report $reports/6_final_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
report_clock_skew -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -corner slow >> $timing_report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 6_2_final
