#!/bin/bash
# Excerpt of sign-off's timing reports for a run record: the five lowest
# slacks among the paths that each mode and corner's setup and hold report
# lists, then the worst setup path in full.
#   scripts/worst_paths.sh SIGNOFF_TIMING_FOLDER RUN_NAME STARTPOINT_REGEX > runs/RUN_worst_paths.txt
set -eo pipefail
dir=$1 run=$2 start=$3
if [ -z "$dir" ] || [ -z "$run" ] || [ -z "$start" ]; then
  echo "usage: worst_paths.sh SIGNOFF_TIMING_FOLDER RUN_NAME STARTPOINT_REGEX" >&2; exit 1
fi
echo "Excerpt of sign-off's timing reports of run $run (build/signoff/rdc_chip/timing/MODE/CORNER/{setup,hold}.rpt),"
echo "written by scripts/worst_paths.sh: the five lowest slacks among the paths that each report lists, then the worst setup path in full."
echo
for mode in func shift mbist; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    for kind in setup hold; do
      report=$dir/$mode/$corner/$kind.rpt
      [ -s "$report" ] || { echo "worst_paths.sh: no $report" >&2; exit 1; }
      echo "== $mode $corner $kind"
      awk '/^Endpoint:/{e=$2} /slack \(/{print $1, e}' "$report" | sort -g | head -5
    done
  done
done
echo
echo "== worst setup path, func slow_1p08V_125C"
awk -v start="$start" '$0 ~ "^Startpoint: " start {f=1} f{print} f&&/slack \(/{exit}' "$dir/func/slow_1p08V_125C/setup.rpt" | grep . || \
  { echo "worst_paths.sh: no path from $start" >&2; exit 1; }
