#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

revision=rtl/equalizer.sv
out=build/unit/equalizer_compare
defines=
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --self) out=build/unit/equalizer_compare/self; revision=$out/equalizer.sv; defines=-DNO_OPERAND_COPIES ;;
    --revision) revision=$2; shift ;;
    --build) out=$2; shift ;;
    --seed) seed=$2; shift ;;
    *) echo "usage: $0 [--self] [--revision FILE] [--build DIR] [--seed N]"; exit 2 ;;
  esac
  shift
done
mkdir -p "$out"

# REFERENCE
# The committed copy of release 1.0 must be exactly what the script makes from that commit.
sh tests/unit/make_equalizer_release10.sh "$out/equalizer_release10.sv" || { echo "FAIL equalizer_compare: cannot make release 1.0"; exit 1; }
cmp -s "$out/equalizer_release10.sv" tests/unit/equalizer_release10.sv || {
  echo "FAIL equalizer_compare: tests/unit/equalizer_release10.sv differs from make_equalizer_release10.sh output"
  exit 1
}
if [ -n "$defines" ]; then
  git show 0041936:rtl/equalizer.sv > "$revision" || exit 1
fi
[ -f "$revision" ] || { echo "FAIL equalizer_compare: no $revision"; exit 1; }

# BUILD
timeout 300 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style $defines \
  --top-module equalizer_compare_tb -Mdir "$out/obj" -o equalizer_compare_tb \
  tb/models/sg13g2_slgcp_1.v rtl/clock_gate.sv "$revision" tests/unit/equalizer_release10.sv \
  tests/unit/equalizer_compare_tb.sv > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "FAIL equalizer_compare: build of $revision"
  exit 1
}

# RUN
echo "revision $revision against release 1.0, seed $seed"
timeout 120 "$out/obj/equalizer_compare_tb" +verilator+seed+$seed > "$out/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|MISMATCH)|did not reach|operand copies" "$out/run.log" | head -20
[ $status -eq 0 ] && grep -q "^PASS equalizer_compare" "$out/run.log" || {
  echo "FAIL equalizer_compare: exit status $status, see $out/run.log"
  exit 1
}
