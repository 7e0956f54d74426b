source [file join [file dirname [info script]] .. .. flow common.tcl]

# Turn the west SRAM flat and slide it 30 um into the core, so
# that it leaves its edge, its orientation and its pin side at once.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string first "u_tx_fifo_ram." [string map {\\ {}} [$inst getName]]] >= 0} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {[$box xMin] + 30 * [$block getDbUnitsPerMicron]}] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName]"
  }
}
write_db $::env(CHECK_DB)
