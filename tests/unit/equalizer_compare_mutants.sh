#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

base=rtl/equalizer.sv
[ "${1:-}" = --base ] && base=$2
out=build/unit/equalizer_compare/mutants
mkdir -p "$out"

# BASE
# A mutant only shows something if the unchanged revision passes.
if ! sh tests/unit/run_equalizer_compare.sh --revision "$base" --build "$out/base" > "$out/base.log" 2>&1; then
  grep -E "^(MISMATCH|FAIL)" "$out/base.log" | head -3
  echo "FAIL equalizer_compare_mutants: $base itself fails the bench"
  exit 1
fi

# MUTANTS
tap1_reset="s/(j == CURSOR) ? 10'sd256 : 10'sd0/(j == CURSOR) ? 10'sd0 : 10'sd0/"
no_clear_reload="s/(tap_loaded || clear/(tap_loaded/"
late_gate="s/^\( *\)tap_loaded <= lms_valid || tap_write;/\1tap_loaded <= tap_loaded_late;\n\1tap_loaded_late <= lms_valid || tap_write;/
s/^\( *\)logic \( *\)tap_loaded;/&\n\1logic \2tap_loaded_late;/"

failed=0
for name in tap1_reset no_clear_reload late_gate; do
  eval expression=\$$name
  sed "$expression" "$base" > "$out/$name.sv"
  if cmp -s "$base" "$out/$name.sv"; then
    echo "FAIL mutant $name: the edit does not apply to $base"
    failed=$((failed + 1))
    continue
  fi
  sh tests/unit/run_equalizer_compare.sh --revision "$out/$name.sv" --build "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  first=$(grep -m 1 -E "^MISMATCH|^FAIL scenario" "$out/$name.log")
  if [ $status -ne 0 ] && [ -n "$first" ]; then
    echo "caught $name: $first"
  elif [ $status -ne 0 ]; then
    echo "FAIL mutant $name: the bench did not run, see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "FAIL mutant $name: the bench passed"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || { echo "FAIL equalizer_compare_mutants: $failed of 3"; exit 1; }
echo "PASS equalizer_compare_mutants: 3 of 3 caught"
