source [file join [file dirname [info script]] common.tcl]
open_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# The FIFO port-A switch reaches both host_clk and core_clk, and test mode
# holds it on host_clk.
foreach clock $chain_clocks {
  set members($clock) {}
}
set root_of_net [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $root_of_net $net_name]} {
    set roots [clock_roots $clock_net 0]
    if {[llength $roots] > 1 && "host_clk" in $roots} {
      set roots host_clk
    }
    dict set root_of_net $net_name $roots
  }
  set root [dict get $root_of_net $net_name]
  if {[llength $root] != 1 || $root ni $chain_clocks} {
    error "[$inst getName] is clocked from {$root}"
  }
  lappend members($root) $inst
}

# ORDER
# Each chain snakes through rows 60 um high, west to east and back, so that
# the scan wires stay short. A synchronizer's first stage never ends a chain.
proc snake_order {flops dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (60.0 * $dbu))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# STITCHING
# Stage 4_2 stitches each chain again along its clock tree
# (flow/scan_reorder.tcl); this order serves placement and its repairs.
set ties {}
foreach clock $chain_clocks index {0 1 2} {
  set chain [snake_order $members($clock) $dbu]
  while {[first_stage [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }

  set net [[pad_net $block "scan_in\[$index\]" p2c] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    set old [$scan_input getNet]
    $scan_input disconnect
    if {$old ne "NULL"} {
      lappend ties $old
    }
    $scan_input connect $net
    set net [[$inst findITerm Q] getNet]
  }

  set scan_output [pad_net $block "scan_out\[$index\]" c2p]
  set old [$scan_output getNet]
  $scan_output disconnect
  if {$old ne "NULL"} {
    lappend ties $old
  }
  $scan_output connect $net
  puts "chain $index on $clock: [llength $chain] flops"
}

# Tie cells and their nets that now drive nothing are removed, in the order
# of their names. Sorting the handles would order them by memory address,
# which differs from run to run and changes the ids that later stages give
# new cells.
set removed 0
set tie_nets [dict create]
foreach net $ties {
  dict set tie_nets [$net getName] $net
}
foreach name [lsort [dict keys $tie_nets]] {
  set net [dict get $tie_nets $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "removed $removed tie cells"

save_stage 3_2_scan_chains
