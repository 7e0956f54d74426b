source [file join [file dirname [info script]] common.tcl]
open_stage 5_2_detail_route

# Decap cells break Metal1 spacing (M1.b) in this kit, so the rows get plain
# fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

save_stage 6_1_fill
