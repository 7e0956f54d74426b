# DIODES AT THE SRAMS
# check_antennas sees only the metal outside a macro and credits a driver or
# diode that any metal joins. Measured on the GDS with the SRAMs' own wires
# and gates, and counting a driver or diode only from the metal that joins
# it, nets at SRAM pins can break the technology LEF's ratio of 200 while
# check_antennas passes: an SRAM's own wire takes up to 41% of the limit.
# Every signal input of a macro therefore gets an sg13g2_antennanp on its
# net, in the free place nearest the pin past the halo, and every
# standard-cell input on a net that a macro output drives gets one in the
# free place nearest its cell. Placed cells stay where they are. Each diode
# names its pin, and a pin or gate gets one diode only. The procedure
# removes the diodes whose pin has left their net and adds only those that
# are missing, so a stage can call it again after repair or an ECO has
# changed the nets. The caller legalizes the new cells and routes the nets
# that changed.

# Centre of a box, in database units.
proc macro_diode_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# True when the net holds a diode whose centre lies within $reach of (x, y).
proc macro_diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [macro_diode_centre [$inst getBBox]] cx cy
    if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Free sites: every placed cell's sites are taken, and a new diode takes
# three. Rows are kept as {y orient x0 x1}, in database units.
proc macro_diode_sites {block} {
  set ::macro_diode_taken [dict create]
  set ::macro_diode_rows {}
  set site [[lindex [$block getRows] 0] getSite]
  set ::macro_diode_site_w [$site getWidth]
  set ::macro_diode_row_h [$site getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::macro_diode_rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]
        || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW CORE_SPACER CORE_FEEDTHRU CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    macro_diode_take [$inst getBBox]
  }
}

proc macro_diode_take {box} {
  set w $::macro_diode_site_w
  set h $::macro_diode_row_h
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $h} {
    for {set i [expr {[$box xMin] / $w}]} {$i < ([$box xMax] + $w - 1) / $w} {incr i} {
      dict set ::macro_diode_taken $y,$i 1
    }
  }
}

# The free place nearest (tx, ty) within dx_max and dy_max, as {x y orient},
# or {} if there is none.
proc macro_diode_spot {width tx ty dx_max dy_max} {
  set w $::macro_diode_site_w
  set sites [expr {($width + $w - 1) / $w}]
  set best {}
  set best_cost {}
  foreach row $::macro_diode_rows {
    lassign $row y orient x0 x1
    set dy [expr {abs($y - $ty)}]
    if {$dy > $dy_max || ($best_cost ne "" && $dy >= $best_cost)} {
      continue
    }
    set first [expr {max(($x0 + $w - 1) / $w, ($tx - $dx_max) / $w)}]
    set last [expr {min(($x1 - $width) / $w, ($tx + $dx_max) / $w)}]
    set centre [expr {max($first, min($last, $tx / $w))}]
    # Outward from the site nearest the target.
    for {set step 0} {$step <= $last - $first} {incr step} {
      set found 0
      foreach i [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        if {$i < $first || $i > $last} {
          continue
        }
        set cost [expr {$dy + abs($i * $w - $tx)}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        set free 1
        for {set k 0} {$k < $sites} {incr k} {
          if {[dict exists $::macro_diode_taken $y,[expr {$i + $k}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list [expr {$i * $w}] $y $orient]
          set best_cost $cost
          set found 1
        }
      }
      if {$found || ($best_cost ne "" && $dy + $step * $w >= $best_cost)} {
        break
      }
    }
  }
  return $best
}

# A diode on $net in the free place nearest (tx, ty); where the window has
# none, at the target for the legalizer to place.
# True when the net holds a diode that an earlier call added for $pin: each
# such diode carries the pin's name in its property macro_pin.
proc macro_diode_owned {net pin} {
  foreach iterm [$net getITerms] {
    set property [odb::dbStringProperty_find [$iterm getInst] macro_pin]
    if {$property ne "NULL" && [$property getValue] eq $pin} {
      return 1
    }
  }
  return 0
}

# A diode whose pin an edit has taken off its net (a buffer put before an
# SRAM input, a gate moved behind a new buffer, a cell removed) protects
# nothing of that pin and only loads the net's driver with its pin and its
# wire, which an SRAM output's capacitance limit of 64 fF cannot spare. Each
# call first removes every diode whose pin is no longer on the diode's net,
# and returns how many.
proc macro_diodes_stale {block} {
  set stale {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set property [odb::dbStringProperty_find $inst macro_pin]
    if {$property eq "NULL"} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set keep 0
    if {$net ne "NULL" && [regexp {^(.*)/([^/]+)$} [$property getValue] -> owner_name mterm_name]} {
      set owner [$block findInst $owner_name]
      if {$owner ne "NULL"} {
        set iterm [$owner findITerm $mterm_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getId] == [$net getId]} {
          set keep 1
        }
      }
    }
    if {!$keep} {
      lappend stale $inst
    }
  }
  foreach inst $stale {
    odb::dbInst_destroy $inst
  }
  return [llength $stale]
}

proc macro_diode_add {block master net tx ty dx_max dy_max tag pin} {
  set name macro_diode_${tag}_[incr ::macro_diode_count]
  while {[$block findInst $name] ne "NULL"} {
    set name macro_diode_${tag}_[incr ::macro_diode_count]
  }
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  odb::dbStringProperty_create $diode macro_pin $pin
  set spot [macro_diode_spot [$master getWidth] $tx $ty $dx_max $dy_max]
  if {$spot eq {}} {
    incr ::macro_diode_unplaced
    $diode setLocation $tx $ty
  } else {
    lassign $spot x y orient
    $diode setOrient $orient
    $diode setLocation $x $y
    macro_diode_take [$diode getBBox]
  }
  $diode setPlacementStatus PLACED
  return $diode
}

# Adds the missing diodes and returns how many it added. $tag names them.
proc macro_diodes {tag} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp in the libraries"
  }
  if {![info exists ::macro_diode_count]} {
    set ::macro_diode_count 0
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [$master getWidth]
  set halo [expr {round($macro_halo * $dbu)}]
  set ::macro_diode_unplaced 0
  # A macro pin's diode goes in the free place nearest the pin within eight
  # rows past the halo and 30 um to either side, and counts as present
  # anywhere within 32 um past the halo; a gate's within three rows and
  # 20 um of the gate, and counts within 24 um.
  set pin_reach [expr {$halo + round(32 * $dbu)}]
  set gate_reach [expr {round(24 * $dbu)}]
  set pin_dx [expr {round(30 * $dbu)}]
  set pin_dy [expr {8 * $row_height}]
  set gate_dx [expr {round(20 * $dbu)}]
  set gate_dy [expr {3 * $row_height}]
  set core [$block getCoreArea]
  set removed [macro_diodes_stale $block]
  macro_diode_sites $block
  set added_pins 0
  set added_gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set io [$iterm getIoType]
      if {$io eq "INPUT"} {
        lassign [macro_diode_centre [$iterm getBBox]] px py
        # A pin in a channel between two halos has no free row within
        # reach, and the legalizer puts its diode further off; the diode
        # that an earlier call added for the pin stands, so that each call
        # does not add another.
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[macro_diode_near $net $px $py $pin_reach] || [macro_diode_owned $net $pin]} {
          continue
        }
        # Straight off the pin, across the nearest macro edge and the halo.
        set gaps [list [expr {$py - [$box yMin]}] S [expr {[$box yMax] - $py}] N \
          [expr {$px - [$box xMin]}] W [expr {[$box xMax] - $px}] E]
        set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        switch $edge {
          S {set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $halo - $row_height}]
             set dx $pin_dx; set dy $pin_dy}
          N {set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $halo}]
             set dx $pin_dx; set dy $pin_dy}
          W {set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$py - $row_height / 2}]
             set dx $pin_dy; set dy $pin_dx}
          E {set x [expr {[$box xMax] + $halo}]; set y [expr {$py - $row_height / 2}]
             set dx $pin_dy; set dy $pin_dx}
        }
        set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
        macro_diode_add $block $master $net $x $y $dx $dy $tag $pin
        incr added_pins
      } elseif {$io eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq "sg13g2_antennanp"
              || [$load getIoType] ne "INPUT"} {
            continue
          }
          lassign [macro_diode_centre [$cell getBBox]] cx cy
          # A gate keeps the diode that an earlier call added for it, where
          # legalization has put it further off.
          set gate_pin [$cell getName]/[[$load getMTerm] getName]
          if {[macro_diode_near $net $cx $cy $gate_reach] || [macro_diode_owned $net $gate_pin]} {
            continue
          }
          lassign [$cell getLocation] x y
          macro_diode_add $block $master $net [expr {$x - $width}] $y $gate_dx $gate_dy $tag $gate_pin
          incr added_gates
        }
      }
    }
  }
  puts "macro_diodes $tag: $removed diodes removed whose pin left their net, $added_pins diodes at macro inputs,\
    $added_gates beside gates that macros drive, $::macro_diode_unplaced left to the legalizer"
  return [expr {$added_pins + $added_gates}]
}

# Every macro input and every gate on a macro output net has a diode within
# reach; returns the pins and gates that have none.
proc macro_diodes_missing {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_reach [expr {round(($macro_halo + 32) * $dbu)}]
  set gate_reach [expr {round(24 * $dbu)}]
  set missing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [macro_diode_centre [$iterm getBBox]] px py
        if {![macro_diode_near $net $px $py $pin_reach]} {
          lappend missing [$inst getName]/[[$iterm getMTerm] getName]
        }
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq "sg13g2_antennanp"
              || [$load getIoType] ne "INPUT"} {
            continue
          }
          lassign [macro_diode_centre [$cell getBBox]] cx cy
          if {![macro_diode_near $net $cx $cy $gate_reach]} {
            lappend missing [$cell getName]/[[$load getMTerm] getName]
          }
        }
      }
    }
  }
  return $missing
}

# Writes the pins and gates without a diode to $report and prints their count.
proc report_macro_diodes {report} {
  set missing [macro_diodes_missing]
  set file [open $report w]
  puts $file "macro pins and gates on macro output nets without a diode within reach: [llength $missing]"
  foreach pin $missing {
    puts $file $pin
  }
  close $file
  puts "macro_diodes: [llength $missing] pins without a diode within reach ($report)"
}
