#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/6_final.odb}
spef=${2:-build/flow/results/6_final.spef}
runs=${IR_VCDS:-build/checks/power}
work=${IR_TEST_WORK:-build/checks/tests/ir}
mkdir -p $work/no_dumps
failed=0

if [ ! -s $runs/workload.vcd ]; then
  echo "FAIL no $runs/workload.vcd, run make power on the final netlist first"
  exit 1
fi

# Fed from the west pads alone at four times full-load read, the grid must
# drop by more than the limit.
IR_VCDS=$runs IR_WORK=$work/one_side IR_SIDES=w IR_SCALE=4 IR_WORKLOADS=workload \
  scripts/ir_workloads $database $spef >$work/one_side.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL ir: full-load read at 4 times its power drops VDD by' $work/one_side.log; then
  echo "PASS ir_workloads refuses a grid fed from the west pads alone at four times full-load read"
else
  echo "FAIL ir_workloads on a grid fed from the west pads alone at four times full-load read (exit $status)"
  tail -5 $work/one_side.log
  failed=1
fi

# a workload without its dump
IR_VCDS=$work/no_dumps IR_WORK=$work/no_dumps IR_WORKLOADS=workload \
  scripts/ir_workloads $database $spef >$work/no_dumps.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL ir: no .*/workload.vcd' $work/no_dumps.log; then
  echo "PASS ir_workloads fails on a missing dump"
else
  echo "FAIL ir_workloads did not fail on a missing dump (exit $status)"
  tail -5 $work/no_dumps.log
  failed=1
fi

exit $failed
