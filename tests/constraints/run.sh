#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/3_1_global_place.odb}
work=build/flow/tests/constraints
mkdir -p $work
export PROJECT_ROOT=$PWD FLOW_RESULTS=$PWD/build/flow/results FLOW_REPORTS=$PWD/build/flow/reports
export NUM_CORES=${NUM_CORES:-8}
passed=0
failed=0

if [ ! -s "$database" ]; then
  echo "no database at $database"
  echo "0 passed, 1 failed"
  exit 1
fi

# expect NAME SDC OUTCOME PATTERN: run the check on SDC and compare
expect() {
  CHECK_DB=$database CHECK_MODE=func CHECK_SDC=$2 \
    openroad -no_init -exit scripts/check_constraints.tcl >$work/$1.log 2>&1
  status=$?
  if [ "$3" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  elif [ "$3" = fail ] && [ $status -ne 0 ] && grep -q "$4" $work/$1.log; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    tail -5 $work/$1.log
    failed=$((failed + 1))
  fi
}

expect committed constraints/func.sdc pass ""

# a constraint on a pin that does not exist
cp constraints/common.sdc $work/
cp constraints/func.sdc $work/unmatched.sdc
echo 'set_false_path -to [get_pins u_core.no_such_cell/D]' >>$work/unmatched.sdc
expect unmatched $work/unmatched.sdc fail "not found"

# host outputs without their budget
mkdir -p $work/unbudgeted
grep -v 'set_output_delay -clock host_clk' constraints/common.sdc >$work/unbudgeted/common.sdc
cp constraints/func.sdc $work/unbudgeted/func.sdc
expect unbudgeted $work/unbudgeted/func.sdc fail "unconstrained endpoints"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
