#!/bin/bash
# Probe of the record of runs r63 and r64: runs the third ECO round's script
# (flow/7_3_trim.tcl with the third round's settings) on a build's
# third-round input up to its early-branch step, and prints each move above
# u_mbist.mismatch_q[9] that the step tries and does not keep, with the
# figures of its rule. It writes a copy of the script that stops after that
# step, and changes nothing in the build.
#   runs/r64_early_branch_probe.sh BUILD_FLOW_FOLDER OUT_FOLDER
set -eo pipefail
build=$1 out=$2
if [ -z "$build" ] || [ -z "$out" ] || [ ! -s "$build/results/7_3_trim.odb" ] || [ ! -s "$build/retrim/parasitics/slow_1p08V_125C.spef" ]; then
  echo "usage: r64_early_branch_probe.sh BUILD_FLOW_FOLDER OUT_FOLDER (a build whose third round has its input)" >&2; exit 1
fi
mkdir -p "$out"
python3 - "$PWD/flow/7_3_trim.tcl" "$out/probe_trim.tcl" <<'EOF'
import sys
s = open(sys.argv[1]).read()
s = s.replace("source [file join [file dirname [info script]] common.tcl]", "source $::env(PROJECT_ROOT)/flow/common.tcl")
s = s.replace("source [file join [file dirname [info script]] eco.tcl]", "source $::env(PROJECT_ROOT)/flow/eco.tcl")
old = """          replace_cell $name $master
        }
        set input {}"""
new = """          if {[string match *mismatch_q?9?* [get_full_name $pin]]} {
            puts [format "probe: not kept %s %s to %s: latest below %.3f (bound %.3f), slew %.3f, clock's first sink %.4f (was %.4f), wns %.3f (was %.3f), whs %.3f (was %.3f), launch kept %s" $name $master $smaller_cell $last_after [expr {$bound - 0.05}] $slew_after [first_arrival $clock_pins] $first_before $new_wns $wns $new_whs $whs [launch_kept $before_launch [launch_slacks $sinks]]]
          }
          replace_cell $name $master
        }
        set input {}"""
if s.count(old) < 1:
    sys.exit("probe: the early-branch step's buffer move was not found")
s = s.replace(old, new, 1)
mark = 'puts "trim: $early_lengthened clock cells lengthened'
if mark not in s:
    sys.exit("probe: the end of the early-branch step was not found")
s = s[:s.index(mark)] + 'puts "probe: done"\nexit\n'
open(sys.argv[2], "w").write(s)
EOF
cat > "$out/probe_wrap.tcl" <<EOF
set ::trim_early_window 0.45
set ::trim_stage 7_4
set ::trim_input 7_3_trim
set ::trim_output probe
set ::trim_parasitics $build/retrim/parasitics
source $out/probe_trim.tcl
EOF
FLOW_RESULTS=$build/results FLOW_REPORTS=$out PROJECT_ROOT=$PWD NUM_CORES=${NUM_CORES:-8} \
  openroad -no_init -exit -threads ${NUM_CORES:-8} "$out/probe_wrap.tcl" >"$out/probe.log" 2>&1
grep -q '^probe: done' "$out/probe.log" || { echo "probe: the session did not reach its end, see $out/probe.log" >&2; exit 1; }
grep '^probe: ' "$out/probe.log" | sort | uniq -c | sort -rn
