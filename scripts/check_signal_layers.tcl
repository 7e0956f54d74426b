# Every signal and clock wire of the routed database stays at or below
# TOP_LAYER. Pad pins are the kit's cells and are not wires.
set top_layer [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "Metal5"}]
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL signal layers: no database to read"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]

set wired 0
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $limit} {
      lappend over "[$net getName] on [$layer getName]"
      break
    }
  }
}

if {$wired == 0} {
  puts "FAIL signal layers: no routed signal net in $::env(CHECK_DB)"
  exit 1
}
puts "signal nets with wires $wired, above $top_layer [llength $over]"
if {[llength $over] > 0} {
  puts "FAIL signal layers: [lrange $over 0 9]"
  exit 1
}
puts "PASS signal layers"
