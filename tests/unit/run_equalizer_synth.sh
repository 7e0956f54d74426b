#!/bin/sh
# Synthesizes the equalizer alone with the flow's Yosys options and compares
# the netlist with the RTL cycle by cycle.
#   tests/unit/run_equalizer_synth.sh [--revision FILE] [--expect-fail]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

revision=rtl/equalizer.sv
expect=pass
while [ $# -gt 0 ]; do
  case $1 in
    --revision) revision=$2; shift ;;
    --expect-fail) expect=fail ;;
    *) echo "usage: $0 [--revision FILE] [--expect-fail]"; exit 2 ;;
  esac
  shift
done
out=build/unit/equalizer_synth/$(basename "$revision" .sv)-$expect
rm -rf "$out"
mkdir -p "$out"
[ -s "$revision" ] || { echo "FAIL equalizer_synth: no $revision"; exit 1; }
cp "$revision" "$out/equalizer.sv"
options=$(sed -n 's/^export SYNTH_ARGS *= *//p' flow/config.mk)

# SYNTHESIS
# The clock gates stay as instances, so the netlist keeps the RTL's clocking.
cat > "$out/synth.ys" <<YOSYS
read_verilog -sv -lib rtl/clock_gate.sv
read_slang $out/equalizer.sv --top equalizer
hierarchy -top equalizer
synth -top equalizer -flatten $options
rename equalizer equalizer_netlist
write_verilog -noattr $out/netlist.v
YOSYS
timeout 600 yosys -q -l "$out/synth.log" "$out/synth.ys" > /dev/null 2>&1 || {
  tail -20 "$out/synth.log"; echo "FAIL equalizer_synth: synthesis of $revision"; exit 1; }

# BUILD AND RUN
timeout 300 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module equalizer_synth_tb -Mdir "$out/obj" -o equalizer_synth_tb \
  tb/models/sg13g2_slgcp_1.v rtl/clock_gate.sv "$out/equalizer.sv" "$out/netlist.v" \
  tests/unit/equalizer_synth_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "FAIL equalizer_synth: build"; exit 1; }
timeout 120 "$out/obj/equalizer_synth_tb" > "$out/run.log" 2>&1
grep -E "^(PASS|FAIL|MISMATCH)" "$out/run.log" | head -6
result=fail
grep -q "^PASS equalizer_synth" "$out/run.log" && result=pass
grep -q "^FAIL equalizer_synth" "$out/run.log" || [ $result = pass ] || {
  echo "FAIL equalizer_synth: the bench ended without a verdict, see $out/run.log"; exit 1; }
if [ $result != $expect ]; then
  echo "FAIL equalizer_synth: $revision was expected to $expect and did $result"
  exit 1
fi
echo "PASS run_equalizer_synth: $revision, $result as expected"
