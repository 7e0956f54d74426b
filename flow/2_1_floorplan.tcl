source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libs
read_verilog $results/1_synth.v
link_design rdc_chip
read_constraints

# DIE, CORE, TRACKS
set core_end [expr {$core_origin + $core_size}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_origin $core_origin $core_end $core_end]

lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SYNTHESIZED SIZE
# Standard cells are counted apart from pads and macros, with and without the
# buffers that ABC leaves.
set counts [dict create cells 0 cell_area 0.0 buffers 0 buffer_area 0.0 macros 0 pads 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    dict incr counts pads
  } else {
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      dict incr counts buffers
      dict set counts buffer_area [expr {[dict get $counts buffer_area] + $area}]
    }
  }
}
dict with counts {
  puts [format "synthesized: cells %d, %.0f um2; without buffers %d, %.0f um2; %d buffers; %d macros; %d pads" \
    $cells $cell_area [expr {$cells - $buffers}] [expr {$cell_area - $buffer_area}] \
    $buffers $macros $pads]
}

# NETLIST CLEANUP
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# SHARED SRAM TIES
# repair_tie_fanout gives every tied pin a cell of its own, and the SRAMs
# have 65 to 164 tied pins each (byte masks, A_DLY, the FIFOs' unused port B
# data): 783 of the chip's 792 tie cells in run r31. Neighbouring pins of one
# SRAM with the same value share one cell: up to 8 pins, all within 30 um
# along the pin edge, in the order of the pins' places on it.
proc share_sram_ties {max_pins max_span_um} {
  set block [ord::get_db_block]
  set span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set removed 0
  set kept 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  foreach item [lsort -index 0 $macros] {
    set inst [lindex $item 1]
    set pins [dict create sg13g2_tiehi {} sg13g2_tielo {}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set kind [[[$other getInst] getMaster] getName]
          if {[dict exists $pins $kind]} {
            set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            dict lappend pins $kind [list $x [[$iterm getMTerm] getName] $iterm $other]
          }
        }
      }
    }
    foreach kind [dict keys $pins] {
      set group_net NULL
      set group_x 0
      set group_size 0
      foreach pin [lsort -integer -index 0 [lsort -index 1 [dict get $pins $kind]]] {
        lassign $pin x name iterm tie
        if {$group_net eq "NULL" || $group_size >= $max_pins || $x - $group_x > $span} {
          set group_net [$iterm getNet]
          set group_x $x
          set group_size 1
          incr kept
          continue
        }
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $group_net
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $net
        incr group_size
        incr removed
      }
    }
  }
  puts "SRAM ties: $kept cells serve the tied SRAM pins, $removed removed"
}
share_sram_ties 8 30.0
remove_buffers
unplace_core_cells

# PAD RING
set block [ord::get_db_block]
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port reaches no pad"
}

foreach {side entries} $pad_sides {
  set names {}
  foreach entry $entries {
    if {[$block findInst $entry] ne "NULL"} {
      lappend names $entry
    } else {
      lappend names [pad_of_port $block $entry]
    }
  }
  set side_pads($side) $names
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$io_bondpad + $io_sealring_offset}]

place_pads -row IO_SOUTH $side_pads(south)
place_pads -row IO_EAST $side_pads(east)
place_pads -row IO_NORTH $side_pads(north)
place_pads -row IO_WEST $side_pads(west)
place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$io_bondpad}]] \
  [concat $side_pads(south) $side_pads(east) $side_pads(north) $side_pads(west)]
remove_io_rows

save_stage 2_1_floorplan
