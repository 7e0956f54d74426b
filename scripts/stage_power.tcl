# Netlist and placement-estimated parasitics of a flow stage, for a power
# estimate before routing (scripts/stage_power.sh).
source $::env(PROJECT_ROOT)/flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(STAGE)
set_routing
set_propagated_clock [all_clocks]
# Writes stage_slow.spef and stage_fast.spef, one for each corner.
estimate_parasitics -placement -spef_file $::env(OUT)/stage.spef
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_Filler* $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $::env(OUT)/stage.v
