#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
work=build/checks/tests/power
runs=build/checks/power
mkdir -p $work

# The idle run is given the activity of full-load read, so it takes 100%.
for test in workload frozen write; do
  if [ ! -s $runs/$test.vcd ]; then
    echo "FAIL no $runs/$test.vcd, run make power first"
    exit 1
  fi
  ln -sf $PWD/$runs/$test.vcd $work/$test.vcd
done
ln -sf $PWD/$runs/workload.vcd $work/idle.vcd

POWER_VCDS=$work POWER_WORK=$work scripts/power_workloads $runs/netlist.v >$work/busy_idle.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL power: idle takes 100.0% of full-load read' $work/busy_idle.log; then
  echo "PASS power_workloads refuses an idle run as busy as full-load read"
else
  echo "FAIL power_workloads on an idle run as busy as full-load read (exit $status)"
  tail -5 $work/busy_idle.log
  exit 1
fi
