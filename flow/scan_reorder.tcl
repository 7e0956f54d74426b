# SCAN ORDER ALONG THE CLOCK TREE
# Sourced by the tree's repair stage, after the tree is built and before any
# hold repair. Stage 3_2 stitches each chain by place alone, so that a chain
# often steps between flops whose clocks part high in the tree, and in shift
# mode the later-clocked capture flop then needs hold delay on its scan input.
# In run r31, 716 of the 3,237 flop-to-flop steps carried hold delay cells
# (733 cells), all between flops on different leaf nets: none of 1,219 steps
# within one leaf net and 3 of 500 between leaves of one buffer did, against
# 697 of 1,400 where the two clocks parted four or more levels up.
#
# Each chain keeps its flops and its pads, and is stitched again in the order
# of a walk through its clock tree: all flops of a leaf net one after the
# other, and the branches of a net one after the other, each time to the
# branch whose flops lie nearest on average. The walk starts at the chain's
# scan_in pad. A synchronizer's first stage still never ends a chain, and no
# register behind a FIFO clock switch starts or ends one.
# Buffers that drove only the scan inputs of the old order are removed.

# The driver pin of a net, or NULL.
proc scan_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The one input of a buffer or delay cell on a scan path, or NULL for any
# other driver.
proc scan_path_input {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
    return NULL
  }
  foreach input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal]} {
      return $input
    }
  }
  return NULL
}

# The flops of chain index, from scan_in to scan_out, traced back from the
# scan_out pad through buffers.
proc scan_chain_members {block index} {
  set in_net [[pad_net $block "scan_in\[$index\]" p2c] getNet]
  set net [[pad_net $block "scan_out\[$index\]" c2p] getNet]
  set members {}
  while {$net ne $in_net} {
    set driver [scan_driver_of $net]
    if {$driver eq "NULL"} {
      error "chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend members $inst
      set net [[$inst findITerm SCD] getNet]
    } else {
      set input [scan_path_input $driver]
      if {$input eq "NULL"} {
        error "chain $index: [$inst getName] ([[$inst getMaster] getName]) on the scan path"
      }
      set net [$input getNet]
    }
    if {$net eq "NULL"} {
      error "chain $index: an open scan input at [$inst getName]"
    }
  }
  return [lreverse $members]
}

# The clock net above a clock net: through a clock gate's CLK pin, or through
# a cell of one input. A pad, a clock switch's logic or a net without driver
# ends the walk up.
proc clock_net_above {net} {
  set driver [scan_driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return NULL
  }
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    return [[$inst findITerm CLK] getNet]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [[lindex $inputs 0] getNet]
}

# Walk of one subtree: appends the subtree's flops to ::scan_walk in order and
# returns the place of the last one.
proc scan_walk_node {node x y} {
  lassign $node kind name
  if {$kind eq "F"} {
    lappend ::scan_walk $name
    return [dict get $::scan_place $name]
  }
  set rest [lsort [dict get $::scan_children $name]]
  while {[llength $rest] > 0} {
    set best 0
    set best_distance -1
    set i 0
    foreach child $rest {
      lassign [dict get $::scan_centroid $child] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set child [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lassign [scan_walk_node $child $x $y] x y
  }
  return [list $x $y]
}

# Centroid of every node's flops, from the leaves up.
proc scan_centroid_of {node} {
  if {[dict exists $::scan_centroid $node]} {
    return [dict get $::scan_centroid $node]
  }
  lassign $node kind name
  if {$kind eq "F"} {
    lassign [dict get $::scan_place $name] x y
    set result [list $x $y 1]
  } else {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach child [dict get $::scan_children $name] {
      lassign [scan_centroid_of $child] x y n
      set sx [expr {$sx + $x * $n}]
      set sy [expr {$sy + $y * $n}]
      incr count $n
    }
    set result [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
  }
  dict set ::scan_centroid $node $result
  return $result
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set removed 0
  foreach clock $::chain_clocks index {0 1 2} {
    set members [scan_chain_members $block $index]
    set ::scan_children [dict create]
    set ::scan_place [dict create]
    set ::scan_centroid [dict create]
    set roots {}
    set by_name [dict create]
    foreach inst $members {
      set name [$inst getName]
      dict set by_name $name $inst
      dict set ::scan_place $name [$inst getLocation]
      set node [list F $name]
      set net [[$inst findITerm CLK] getNet]
      while 1 {
        set net_name [$net getName]
        set known [dict exists $::scan_children $net_name]
        dict lappend ::scan_children $net_name $node
        if {$known} {
          break
        }
        set node [list N $net_name]
        set above [clock_net_above $net]
        if {$above eq "NULL"} {
          lappend roots $node
          break
        }
        set net $above
      }
    }
    foreach net_name [dict keys $::scan_children] {
      dict set ::scan_children $net_name [lsort -unique [dict get $::scan_children $net_name]]
    }
    foreach root $roots {
      scan_centroid_of $root
    }

    # The walk, root after root, each time to the nearest.
    set ::scan_walk {}
    lassign [[[pad_net $block "scan_in\[$index\]" p2c] getInst] getLocation] x y
    set rest [lsort $roots]
    while {[llength $rest] > 0} {
      set best 0
      set best_distance -1
      set i 0
      foreach root $rest {
        lassign [dict get $::scan_centroid $root] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      set root [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lassign [scan_walk_node $root $x $y] x y
    }
    if {[llength $::scan_walk] != [llength $members]} {
      error "chain $index: the walk reached [llength $::scan_walk] of [llength $members] flops"
    }
    set chain {}
    foreach name $::scan_walk {
      lappend chain [dict get $by_name $name]
    }
    # The chain is cut where its last flop is no synchronizer's first stage
    # and both flops at the cut take only the chain's clock: a FIFO port-A
    # register behind a clock switch runs on core_clk in MBIST, and at a
    # chain's end it would make a crossing to scan_out.
    set roots_of [dict create]
    set plain [dict create]
    foreach inst $chain {
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $roots_of [$net getName]]} {
        dict set roots_of [$net getName] [clock_roots $net 0]
      }
      dict set plain [$inst getName] [expr {[dict get $roots_of [$net getName]] eq [list $clock]}]
    }
    set count [llength $chain]
    set cut -1
    for {set k $count} {$k > 0} {incr k -1} {
      set last [lindex $chain [expr {$k - 1}]]
      set first [lindex $chain [expr {$k % $count}]]
      if {![first_stage $last] && [dict get $plain [$last getName]] && [dict get $plain [$first getName]]} {
        set cut $k
        break
      }
    }
    if {$cut < 0} {
      error "chain $index: no flop can end it"
    }
    if {$cut < $count} {
      set chain [concat [lrange $chain $cut end] [lrange $chain 0 [expr {$cut - 1}]]]
    }

    # Stitching, and the steps whose clocks part above their leaf nets.
    set old_nets {}
    set net [[pad_net $block "scan_in\[$index\]" p2c] getNet]
    set across 0
    set previous NULL
    foreach inst $chain {
      set scan_input [$inst findITerm SCD]
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $net
      if {$previous ne "NULL" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr across
      }
      set previous $inst
      set net [[$inst findITerm Q] getNet]
    }
    set scan_output [pad_net $block "scan_out\[$index\]" c2p]
    lappend old_nets [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $net
    puts "chain $index on $clock: [llength $chain] flops, [llength $roots] clock roots,\
      $across steps between leaf nets, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"

    # Buffers left without a load, by name, until none is left.
    set queue $old_nets
    while {[llength $queue] > 0} {
      set nets [dict create]
      foreach net $queue {
        dict set nets [$net getName] $net
      }
      set queue {}
      foreach name [lsort [dict keys $nets]] {
        set net [dict get $nets $name]
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
          continue
        }
        set driver [scan_driver_of $net]
        if {$driver eq "NULL"} {
          continue
        }
        set input [scan_path_input $driver]
        if {$input eq "NULL"} {
          continue
        }
        lappend queue [$input getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  puts "scan reorder: removed $removed buffers of the old order"
}
