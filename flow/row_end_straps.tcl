# ROW-END STRAPS
# The core grid reaches the Metal1 rails through stacked vias under its
# TopMetal1 stripes, 75.6 um apart for each net. Where rows end at a macro's
# halo, the last stack of a net can lie up to one pitch short of the rail's
# end, and the rail then feeds the cells beyond it from one side only: run
# r29's drop on VSS (1.80% at 1.25 times full-load read) peaked 66 um past the
# last VSS stack, in the rows west of the interior SRAM pair, where a core_clk
# tree buf_16 sits. For every rail that ends at a halo more than
# row_end_reach um past its net's last stack, this adds a TopMetal1 strap near
# the rail ends, a stack onto each such rail (a copy of the grid's own stack),
# and a via to each TopMetal2 stripe of the net that the strap crosses.

proc row_end_straps {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  set core [$block getCoreArea]
  set edge_tolerance [expr {round(1.0 * $dbu)}]
  set tm1 [$tech findLayer TopMetal1]
  set strap_width [expr {round(2.2 * $dbu)}]
  set tm1_spacing [expr {round(2.0 * $dbu)}]
  set added 0

  # The shapes of each net: rails, the stacks' centres on each rail, the
  # template of one stack, TopMetal1 and TopMetal2 stripes.
  set tm1_shapes {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set stacks [dict create]
    set template {}
    set tm2 {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          lassign [$box getViaXY] x y
          if {[string match via1_2_* [$via getName]]} {
            dict lappend stacks $y $x
            # The template comes from a stack under a stripe as wide as the
            # new straps (the ring's wider stripes have wider stacks).
            if {$template eq "" && [$box getDX] <= $strap_width} {
              set template [list $x $y]
            }
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {$layer eq "TopMetal1"} {
          lappend tm1_shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } elseif {$layer eq "TopMetal2" && [$box getDX] > [$box getDY]} {
          lappend tm2 [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    if {$template eq ""} {
      error "row_end_straps: no $net_name stack under a stripe as narrow as [expr {$strap_width / double($dbu)}] um"
    }
    dict set nets $net_name [dict create net $net rails $rails stacks $stacks tm2 $tm2 origin $template]
  }

  # The stack template: every shape of one VDD and one VSS stack, relative to
  # its centre on the rail, but the TopMetal1 stripe and TopMetal2 via.
  foreach net_name {VDD VSS} {
    set info [dict get $nets $net_name]
    lassign [dict get $info origin] x y
    set template {}
    foreach swire [[dict get $info net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] < $x - $dbu || [$box xMin] > $x + $dbu || [$box yMax] < $y - $dbu || [$box yMin] > $y + $dbu} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [string match via6_7_* [$via getName]]} {
            continue
          }
          lassign [$box getViaXY] vx vy
          lappend template [list via $via [expr {$vx - $x}] [expr {$vy - $y}]]
        } else {
          set layer [$box getTechLayer]
          if {[$layer getName] in {Metal1 TopMetal1 TopMetal2}} {
            continue
          }
          lappend template [list box $layer [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
            [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] [$box getWireShapeType]]
        }
      }
    }
    if {[llength [lsearch -all -index 0 $template via]] < 5} {
      error "row_end_straps: the $net_name stack at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um has no full via stack"
    }
    dict set nets $net_name template $template
  }

  # The rail ends that lie further than the reach from their net's stacks,
  # and not at the core ring. Ends at one x on one side form a group.
  set groups [dict create]
  foreach net_name {VDD VSS} {
    set info [dict get $nets $net_name]
    foreach rail [dict get $info rails] {
      lassign $rail x1 x2 y
      set xs [expr {[dict exists [dict get $info stacks] $y] ? [dict get [dict get $info stacks] $y] : {}}]
      set xs [lsort -integer [lmap x $xs {expr {$x >= $x1 && $x <= $x2 ? $x : [continue]}}]]
      foreach {side end} [list w $x1 e $x2] {
        if {($side eq "w" && $end <= [$core xMin] + $edge_tolerance)
            || ($side eq "e" && $end >= [$core xMax] - $edge_tolerance)} {
          continue
        }
        set nearest [expr {$x2 - $x1}]
        foreach x $xs {
          set nearest [expr {min($nearest, abs($x - $end))}]
        }
        if {$nearest > $reach * $dbu} {
          dict lappend groups [list $net_name $side $end] $y
        }
      }
    }
  }

  # One strap for each run of rows in a group, VSS nearer the end.
  foreach key [lsort [dict keys $groups]] {
    lassign $key net_name side end
    set info [dict get $nets $net_name]
    set ys [lsort -integer [dict get $groups $key]]
    set runs {}
    set run [list [lindex $ys 0]]
    foreach y [lrange $ys 1 end] {
      if {$y - [lindex $run end] > 20 * $dbu} {
        lappend runs $run
        set run {}
      }
      lappend run $y
    }
    lappend runs $run
    foreach run $runs {
      set y1 [lindex $run 0]
      set y2 [lindex $run end]
      set step [expr {$side eq "w" ? 1 : -1}]
      set found 0
      for {set offset [expr {$net_name eq "VSS" ? 3.0 : 8.0}]} {$offset < 20.0} {set offset [expr {$offset + 1.0}]} {
        set xc [expr {$end + $step * round($offset * $dbu)}]
        set xc [expr {$xc - $xc % 10}]
        set sx1 [expr {$xc - $strap_width / 2}]
        set sx2 [expr {$sx1 + $strap_width}]
        set clear 1
        foreach shape $tm1_shapes {
          lassign $shape ax1 ax2 ay1 ay2
          if {$ax1 < $sx2 + $tm1_spacing && $ax2 > $sx1 - $tm1_spacing
              && $ay1 < $y2 + 40 * $dbu && $ay2 > $y1 - 40 * $dbu} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "row_end_straps: no room for a $net_name strap at the $side end [expr {$end / double($dbu)}] um"
      }
      # The strap reaches past the run far enough to cross a TopMetal2 stripe
      # of its net on each side, within the core.
      set sy1 [expr {max([$core yMin], $y1 - round(40 * $dbu))}]
      set sy2 [expr {min([$core yMax], $y2 + round(40 * $dbu))}]
      set swire [odb::dbSWire_create [dict get $info net] ROUTED]
      odb::dbSBox_create $swire $tm1 $sx1 $sy1 $sx2 $sy2 STRIPE
      lappend tm1_shapes [list $sx1 $sx2 $sy1 $sy2]
      set vias 0
      foreach y $run {
        foreach shape [dict get $info template] {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape - via dx dy
            odb::dbSBox_create $swire $via [expr {$xc + $dx}] [expr {$y + $dy}] STRIPE
          } else {
            lassign $shape - layer bx1 by1 bx2 by2 type
            odb::dbSBox_create $swire $layer [expr {$xc + $bx1}] [expr {$y + $by1}] [expr {$xc + $bx2}] \
              [expr {$y + $by2}] $type
          }
        }
        incr vias
      }
      set top_via [$block findVia via6_7_2200_2200_1_1_1960_1960]
      set crossings 0
      if {$top_via eq "NULL"} {
        error "row_end_straps: no via6_7_2200_2200_1_1_1960_1960 in the block"
      }
      foreach stripe [dict get $info tm2] {
        lassign $stripe tx1 tx2 ty1 ty2
        if {$tx1 <= $sx1 && $tx2 >= $sx2 && $ty1 >= $sy1 && $ty2 <= $sy2} {
          odb::dbSBox_create $swire $top_via $xc [expr {($ty1 + $ty2) / 2}] STRIPE
          incr crossings
        }
      }
      if {$crossings == 0} {
        error "row_end_straps: the $net_name strap at [expr {$xc / double($dbu)}] um crosses no TopMetal2 stripe of its net"
      }
      puts [format "row-end strap %s at x %.2f um, y %.2f to %.2f um: %d rails, %d TopMetal2 vias" $net_name \
        [expr {$xc / double($dbu)}] [expr {$sy1 / double($dbu)}] [expr {$sy2 / double($dbu)}] $vias $crossings]
      incr added
    }
  }
  return $added
}
