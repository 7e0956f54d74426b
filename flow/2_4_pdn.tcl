source [file join [file dirname [info script]] common.tcl]
open_stage 2_3_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 lines wider than 5 um that run side by side for over 50 um need
# 5 um between them, so the ring keeps that spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAM supply bars are Metal4 and run across the short side of the macro.
# On a flat SRAM they are upright, and Metal5 stripes cross them; on an
# upright SRAM they lie flat, and TopMetal1 stripes reach them through stacked
# vias. A stripe pitch under the 38 um VDD! bar lets every bar meet a stripe.
define_pdn_grid -name sram_flat -macro -cells $srams -orient {R0 R180 MX MY} -grid_over_boundary \
  -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_upright -macro -cells $srams -orient {R90 R270 MXR90 MYR90} \
  -grid_over_boundary \
  -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}

pdngen

# Rails that end at a macro's halo far from their net's last stack get a
# strap and stacks near their ends (flow/row_end_straps.tcl).
source [file join [file dirname [info script]] row_end_straps.tcl]
set straps [row_end_straps [ord::get_db_block] $row_end_reach]
puts "row-end straps: $straps"

save_stage 2_4_pdn
