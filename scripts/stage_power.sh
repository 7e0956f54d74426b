#!/bin/bash
# Power of every workload on a stage's database before routing, with
# placement-estimated parasitics at the slow corner's RC: a comparison
# between trials, not a sign-off figure.
#   scripts/stage_power.sh RESULTS_DIR STAGE OUT_DIR
set -eu
cd "$(dirname "$0")/.."
[ $# -eq 3 ] || { echo "usage: $0 RESULTS_DIR STAGE OUT_DIR" >&2; exit 2; }
[ -s "$1/$2.odb" ] || { echo "FAIL stage power: no database $1/$2.odb" >&2; exit 1; }
mkdir -p "$3"
out=$(realpath "$3")
PROJECT_ROOT=$PWD NUM_CORES=2 FLOW_REPORTS=$out/reports FLOW_RESULTS=$(realpath "$1") STAGE=$2 OUT=$out \
  openroad -no_init -exit -threads 2 scripts/stage_power.tcl >$out/stage.log 2>&1 || \
  { tail -20 $out/stage.log; echo "FAIL stage power: no views of $2" >&2; exit 1; }
POWER_WORK=$out/power scripts/power_workloads $out/stage.v $out/stage_slow.spef
