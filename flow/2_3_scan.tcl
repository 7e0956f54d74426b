source [file join [file dirname [info script]] common.tcl]
open_stage 2_2_macros

# Scan flops go in before the power grid, because scan_replace stops on a
# block that already has one.
scan_replace

set block [ord::get_db_block]
set flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    incr flops
    if {[string match sg13g2_sdf* $master]} {
      lappend scan_flops $inst
    }
  }
}
puts "scan flops [llength $scan_flops] of $flops"
if {[llength $scan_flops] != $flops} {
  error "[expr {$flops - [llength $scan_flops]}] flops have no scan twin"
}

# TEST PINS
# Every scan enable follows the scan_en pad. Until the chains are stitched,
# each scan input is tied low, so that no pin floats.
set scan_enable {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set p2c [[$iterm getInst] findITerm p2c]
  if {$p2c ne "NULL"} {
    set scan_enable [$p2c getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "scan_en pad drives no net"
}

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie_lo]
[$tie findITerm L_LO] connect $tie_net
foreach inst $scan_flops {
  [$inst findITerm SCE] connect $scan_enable
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    [$inst findITerm SCD] connect $tie_net
  }
}
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
unplace_core_cells

save_stage 2_3_scan
