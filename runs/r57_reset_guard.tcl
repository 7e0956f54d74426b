# Probe of the reset-tree guard in flow/3_3_repair.tcl (its limits and its
# last block, read from that file and run as written) on any database whose
# reset nets are to be judged, for the record of runs r57 to r62. The guard
# and flow/reset_tree.tcl are in the flow only with runs/r61_reset_trees.patch
# applied (git apply runs/r61_reset_trees.patch):
#   mkdir -p /tmp/guard && ln -sf DATABASE.odb /tmp/guard/probe.odb
#   NUM_CORES=1 FLOW_RESULTS=/tmp/guard FLOW_REPORTS=/tmp/guard PROJECT_ROOT=$PWD \
#     openroad -no_init -exit -threads 1 runs/r57_reset_guard.tcl
# It ends with "guard passed" or stops with the guard's error.
set root $::env(PROJECT_ROOT)
source $root/flow/common.tcl
source $root/flow/reset_tree.tcl
open_stage probe
set_routing
set text [read [open $root/flow/3_3_repair.tcl]]
foreach pattern {{set reset_slew [^\n]*\n} {set reset_cap [^\n]*\n}
                 {estimate_parasitics -placement\nsta::find_delays\nforeach driver \$reset_drivers \{\n  lassign \[report_reset_tree.*?\n\}\n}} {
  if {![regexp $pattern $text block]} {
    error "no guard block in flow/3_3_repair.tcl"
  }
  lappend blocks $block
}
set reset_drivers [reset_drivers]
foreach block $blocks {
  eval $block
}
puts "guard passed"
