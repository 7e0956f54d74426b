#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/read_path/unit"
cases="${1:-workload,frozen,acquisition,fast,drain,long,slow_loop}"
mkdir -p "$build"

"${PYTHON_EXE:-python3}" "$root/model/make_read_vectors.py" --no-cases \
  --cases "$(echo "$cases" | sed 's/\bdrain\b/drain2/')" --bench "$build/vectors" || exit 1

verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-LATCH -Wno-UNUSEDSIGNAL \
  --top-module read_path_tb -Mdir "$build/obj" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/front_end.sv" \
  "$root/rtl/farrow.sv" \
  "$root/rtl/timing_loop.sv" \
  "$root/rtl/equalizer.sv" \
  "$root/rtl/viterbi.sv" \
  "$root/rtl/read_packer.sv" \
  "$root/rtl/read_path.sv" \
  "$root/tests/unit/read_path_tb.sv" > "$build/verilator.log" 2>&1 || {
  tail -30 "$build/verilator.log"
  exit 1
}

passed=0
failed=0
for name in $(echo "$cases" | tr ',' ' '); do
  [ "$name" = drain ] && name=drain2
  if timeout 120 "$build/obj/Vread_path_tb" +case="$name" +dir="$build/vectors" \
       > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "cycles|^cycle|Assertion|Error" "$build/$name.log" | head -12
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
