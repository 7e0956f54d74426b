#!/bin/sh
# Compares the interpolator's RTL, and its netlist from the flow's Yosys
# options, with release 1.0's RTL cycle by cycle.
#   tests/unit/run_farrow_compare.sh [--revision FILE] [--expect-fail]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

revision=rtl/farrow.sv
expect=pass
while [ $# -gt 0 ]; do
  case $1 in
    --revision) revision=$2; shift ;;
    --expect-fail) expect=fail ;;
    *) echo "usage: $0 [--revision FILE] [--expect-fail]"; exit 2 ;;
  esac
  shift
done
out=build/unit/farrow_compare/$(basename "$revision" .sv)-$expect
rm -rf "$out"
mkdir -p "$out"
[ -s "$revision" ] || { echo "FAIL farrow_compare: no $revision"; exit 1; }
git show 0041936:rtl/farrow.sv | sed 's/^module farrow (/module farrow_release10 (/' > "$out/farrow_release10.sv"
grep -q '^module farrow_release10 (' "$out/farrow_release10.sv" || { echo "FAIL farrow_compare: no release 1.0 farrow"; exit 1; }
options=$(sed -n 's/^export SYNTH_ARGS *= *//p' flow/config.mk)

# SYNTHESIS
cat > "$out/synth.ys" <<YOSYS
read_verilog -sv -lib rtl/clock_gate.sv
read_slang $revision --top farrow
hierarchy -top farrow
synth -top farrow -flatten $options
write_verilog -noattr $out/netlist.v
YOSYS
timeout 600 yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null 2>&1 || {
  tail -20 "$out/synth.log"; echo "FAIL farrow_compare: synthesis of $revision"; exit 1; }

# RUNS
result=pass
for view in rtl netlist; do
  source=$revision
  [ $view = netlist ] && source=$out/netlist.v
  timeout 300 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module farrow_compare_tb -Mdir "$out/$view" -o farrow_compare_tb \
    tb/models/sg13g2_slgcp_1.v rtl/clock_gate.sv "$source" "$out/farrow_release10.sv" \
    tests/unit/farrow_compare_tb.sv > "$out/$view.build.log" 2>&1 || {
    tail -20 "$out/$view.build.log"; echo "FAIL farrow_compare: build of the $view"; exit 1; }
  timeout 120 "$out/$view/farrow_compare_tb" > "$out/$view.log" 2>&1
  echo "$view: $(grep -E '^(PASS|FAIL) farrow_compare' "$out/$view.log" || echo 'no verdict')"
  grep -E "^MISMATCH" "$out/$view.log" | head -3
  grep -q "^PASS farrow_compare" "$out/$view.log" || {
    grep -q "^FAIL farrow_compare" "$out/$view.log" || { echo "FAIL farrow_compare: no verdict from the $view"; exit 1; }
    result=fail
  }
done
if [ $result != $expect ]; then
  echo "FAIL farrow_compare: $revision was expected to $expect and did $result"
  exit 1
fi
echo "PASS run_farrow_compare: $revision, $result as expected"
