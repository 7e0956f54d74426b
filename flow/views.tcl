source [file join [file dirname [info script]] common.tcl]
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# TIMING MODEL
# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output. The SDC has no set_driving_cell, which
# write_timing_model would otherwise count into every arc.
if {[info exists ::env(VIEWS_CORNER)]} {
  set_thread_count 1
  set corner $::env(VIEWS_CORNER)
  set corner_libs {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $corner_libs $corner] cells pads sram_corner
  read_liberty $platform_dir/lib/$cells.lib
  read_liberty $platform_dir/lib/$pads.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
  }

  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  write_timing_model -library_name rdc_chip_$corner -cell_name rdc_chip $views/rdc_chip_$corner.lib
  exit
}

# NETLISTS AND ABSTRACT
# Filler cells have no function and no Liberty view, so both netlists leave
# them out, as the final netlist does.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $views/rdc_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/rdc_chip_pg.v
write_abstract_lef $views/rdc_chip.lef
