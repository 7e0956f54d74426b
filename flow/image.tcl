source [file join [file dirname [info script]] common.tcl]
read_db $results/3_4_detail_place.odb
write_def $results/3_4_detail_place.def
