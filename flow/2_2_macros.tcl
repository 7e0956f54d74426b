source [file join [file dirname [info script]] common.tcl]
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM inside each wrapper instance of the plan is the one block-class
# instance whose name carries the wrapper's name. Flat names escape their
# brackets, so the match is made on the name without backslashes.
proc macro_of {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first "$wrapper." [string map {\\ {}} [$inst getName]]] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "wrapper $wrapper holds [llength $found] macros"
  }
  return [lindex $found 0]
}

# PLACEMENT
# A coordinate given as "-" puts the macro flush with the far core edge.
foreach {wrapper edge orient x y facing} $macro_plan {
  set inst [macro_of $block $wrapper]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  if {$x eq "-"} {
    set x [expr {$core_size - $width}]
  }
  if {$y eq "-"} {
    set y [expr {$core_size - $height}]
  }
  set x [expr {$core_origin + $x}]
  set y [expr {$core_origin + $y}]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-15s %-6s %-4s %9.3f %9.3f %9.3f %9.3f" $wrapper $edge $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# HALOS
# Rows under a macro and its halo are removed, and a placement blockage
# covers the same box, because the global placer looks at blockages and not
# at rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

save_stage 2_2_macros
