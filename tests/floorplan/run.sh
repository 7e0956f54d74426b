#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
placed=${1:-build/flow/results/3_4_detail_place.odb}
work=build/flow/tests
mkdir -p $work
export PROJECT_ROOT=$PWD FLOW_RESULTS=$PWD/build/flow/results FLOW_REPORTS=$PWD/build/flow/reports
export NUM_CORES=${NUM_CORES:-8}
passed=0
failed=0

if [ ! -s "$placed" ]; then
  echo "no placed database at $placed"
  echo "0 passed, 1 failed"
  exit 1
fi

# the flow's own database passes
if CHECK_DB=$placed openroad -no_init -exit scripts/check_floorplan.tcl >$work/good.log 2>&1; then
  echo "PASS placed database is accepted"
  passed=$((passed + 1))
else
  echo "FAIL placed database is refused"
  grep '^FAIL' $work/good.log | head -10
  failed=$((failed + 1))
fi

# a copy with one SRAM rotated and moved fails, for the reasons expected
CHECK_SOURCE=$placed CHECK_DB=$work/moved_macro.odb \
  openroad -no_init -exit tests/floorplan/break_macro.tcl >$work/break.log 2>&1
if CHECK_DB=$work/moved_macro.odb openroad -no_init -exit scripts/check_floorplan.tcl >$work/moved.log 2>&1; then
  echo "FAIL moved macro is accepted"
  failed=$((failed + 1))
elif grep -q 'off the west core edge' $work/moved.log && grep -q 'the plan gives R90' $work/moved.log &&
     grep -q 'facing away from the logic' $work/moved.log; then
  echo "PASS moved macro is refused"
  passed=$((passed + 1))
else
  echo "FAIL moved macro is refused for other reasons"
  grep '^FAIL' $work/moved.log | head -10
  failed=$((failed + 1))
fi

# a copy with a supply pad and a host pad swapped fails on order and entry
CHECK_SOURCE=$placed CHECK_DB=$work/swapped_pads.odb \
  openroad -no_init -exit tests/floorplan/break_pads.tcl >$work/break_pads.log 2>&1
if CHECK_DB=$work/swapped_pads.odb openroad -no_init -exit scripts/check_floorplan.tcl >$work/swapped.log 2>&1; then
  echo "FAIL swapped pads are accepted"
  failed=$((failed + 1))
elif grep -q 'out of order on the south side' $work/swapped.log &&
     grep -q 'pad host_rx_data\[5\] faces .*u_rx_fifo_ram.* with no listed jog' $work/swapped.log; then
  echo "PASS swapped pads are refused"
  passed=$((passed + 1))
else
  echo "FAIL swapped pads are refused for other reasons"
  grep '^FAIL' $work/swapped.log | head -10
  failed=$((failed + 1))
fi

# the placed database, before the tree and repair, is short of the routed
# utilization
if CHECK_DB=$placed CHECK_ROUTED=1 openroad -no_init -exit scripts/check_floorplan.tcl >$work/routed.log 2>&1; then
  echo "FAIL placed database passes as routed"
  failed=$((failed + 1))
elif grep -q 'routed utilization .* is under 52.0%' $work/routed.log; then
  echo "PASS placed database is short of the routed utilization"
  passed=$((passed + 1))
else
  echo "FAIL placed database is refused as routed for other reasons"
  grep '^FAIL' $work/routed.log | head -10
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
