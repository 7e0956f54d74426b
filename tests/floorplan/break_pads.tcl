source [file join [file dirname [info script]] .. .. flow common.tcl]

# Swap the south VDD pad with the host_rx_data[5] pad beside it, so that the
# order breaks and a host pad faces u_rx_fifo_ram.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set supply [$block findInst u_pad_s_vdd]
set signal [$block findInst u_pad_s_host_rx_data_5]
lassign [$supply getLocation] supply_x supply_y
lassign [$signal getLocation] signal_x signal_y
foreach inst [list $supply $signal] {
  $inst setPlacementStatus PLACED
}
$supply setLocation $signal_x $signal_y
$signal setLocation $supply_x $supply_y
foreach inst [list $supply $signal] {
  $inst setPlacementStatus FIRM
}
puts "swapped [$supply getName] and [$signal getName]"
write_db $::env(CHECK_DB)
