#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
export PROJECT_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/checks/tests/clock_tree
mkdir -p $work
failed=0

# a placed database has no tree yet
placed=${1:-$(ls -t build/flow/results/3_*place*.odb 2>/dev/null | head -1)}
if [ -z "$placed" ] || [ ! -s "$placed" ]; then
  echo "FAIL no placed database to test on"
  exit 1
fi
CHECK_INPUT=$placed timeout 600 openroad -no_init -exit -threads 3 scripts/clock_tree_check.tcl >$work/no_tree.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL clock tree: no clock tree on core_clk' $work/no_tree.log; then
  echo "PASS clock_tree_check refuses $placed, which has no tree"
else
  echo "FAIL clock_tree_check on $placed, which has no tree (exit $status)"
  grep '^FAIL' $work/no_tree.log | head -5
  failed=1
fi

# a named SPEF that is missing
CHECK_INPUT=$placed CHECK_SPEF=$work/missing.spef timeout 600 openroad -no_init -exit -threads 3 \
  scripts/clock_tree_check.tcl >$work/no_spef.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL clock tree: cannot read' $work/no_spef.log; then
  echo "PASS clock_tree_check fails on a missing SPEF"
else
  echo "FAIL clock_tree_check did not fail on a missing SPEF (exit $status)"
  failed=1
fi

exit $failed
