#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
  cat <<'EOF'
usage: tests/unit/run_core_status.sh [--cases NAME,...] [--revision FILE...] [--expect-fail]

  --cases NAME,...    run only these; a name is a case (every adc_clk period it runs at)
                      or one run, such as restart_slow@45
  --revision FILE...  build with FILE in place of the rtl/ file of the same name
  --expect-fail       every selected case must fail in at least one of its runs; the count
                      at the end is of cases then
EOF
}

# RUNS
# case@adc_ns:limit_us[:plusargs]
runs="restart_drain@10:400
restart_slow@40:800
restart_slow@45:800
restart_slow@60:900
short_read@80:400
short_read@500:800
short_read@1000:1500
chan_reset_read@10:600
chan_reset_read@40:1000
chan_reset_read@500:5000
chan_reset_read@1000:8000
write_end_status@10:4000
loop_slow_adc@40:2000
loop_slow_adc@16:8000:+loop_sweep=1
loop_slow_adc@20:8000:+loop_sweep=1
loop_slow_adc@18:8000:+loop_sweep=2
loop_slow_adc@13.68:8000:+loop_sweep=2
loop_slow_adc@10:2000"

# OPTIONS
selected=""
revisions=()
expect_fail=0
while [ $# -gt 0 ]; do
  case $1 in
    --cases) selected=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    --revision)
      shift
      while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do
        if [ ! -f "$1" ]; then
          echo "FAIL revision $1 not found"
          exit 2
        fi
        revisions+=("$(cd "$(dirname "$1")" && pwd)/$(basename "$1")")
        shift
      done ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

cd "$root"
build=$root/build/core_status
if [ ${#revisions[@]} -gt 0 ]; then
  tag=revision
else
  tag=main
fi
work=$build/$tag
mkdir -p "$work/rtl" "$build/records"

# RTL SNAPSHOT
# Copy the sources first, so that an edit to rtl/ during the build cannot mix two versions.
files=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  name=$(basename "$file")
  cp "$file" "$work/rtl/$name"
  files="$files $work/rtl/$name"
done
for file in ${revisions[@]+"${revisions[@]}"}; do
  name=$(basename "$file")
  if [ ! -f "$work/rtl/$name" ]; then
    echo "FAIL revision $file replaces no file of the design"
    exit 2
  fi
  cp "$file" "$work/rtl/$name"
  echo "revision: $name from $file"
done

# RECORDS
# records at bit-to-sample ratios from 0.995 to 1.02, the channel of the read cases
PYTHONDONTWRITEBYTECODE=1 python3 - "$build/records" <<'EOF' || { echo "FAIL records"; exit 1; }
import os
import sys

import numpy as np

sys.path.insert(0, "model")
import channel  # noqa: E402

folder = sys.argv[1]
ratios = (0.995, 1.0, 1.005, 1.01, 1.015, 1.02)
samples = 1200
for index, ratio in enumerate(ratios):
    rng = np.random.default_rng(40 + index)
    data_bits = int(samples * ratio) - 320 - 2 - 24 - 96 - 40
    bits, _ = channel.record(rng, data_bits)
    adc = channel.readback(bits, samples, ratio, 0.1 * index + 0.25, gain=1.0,
                           offset=2.0, seed=140 + index)
    with open(os.path.join(folder, "loop_%d.adc.hex" % index), "w") as handle:
        handle.write("// ratio %.3f\n" % ratio)
        handle.writelines("%02x\n" % (value & 0xFF) for value in adc)
EOF

# BUILD
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)
# pad cells drive their inout pads from the input side
if ! timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-ASSIGNIN -Wno-PINMISSING -DFUNCTIONAL --assert --top-module core_status_tb -Mdir "$work/obj" \
    tb/models/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" \
    $files tests/unit/core_status_tb.sv >"$work/build.log" 2>&1; then
  echo "FAIL build: see $work/build.log"
  tail -20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(($(date +%s) - start)) s"

# RUN
wanted() {
  [ -z "$selected" ] && return 0
  case ",$selected," in
    *",$1,"*|*",$2,"*) return 0 ;;
  esac
  return 1
}

passed=0
failed=0
cases_failing=""
cases_run=""
for run in $runs; do
  label=${run%%:*}
  rest=${run#*:}
  limit=${rest%%:*}
  extra=""
  [ "$rest" != "$limit" ] && extra=${rest#*:}
  name=${label%@*}
  period=${label#*@}
  wanted "$name" "$label" || continue
  case " $cases_run " in *" $name "*) ;; *) cases_run="$cases_run $name" ;; esac
  log=$work/$name.$period.log
  start=$(date +%s)
  timeout 600 "$work/obj/Vcore_status_tb" +case="$name" +adc_ns="$period" +limit_us="$limit" \
    +records="$build/records" +workload="$root/tests/cases/read_workload.adc.hex" $extra >"$log" 2>&1
  code=$?
  took=$(($(date +%s) - start))
  if [ $code -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL\|^ERROR\|Assertion failed\|%Error" "$log"; then
    echo "PASS $label (${took} s)"
    [ $expect_fail -eq 0 ] && passed=$((passed + 1))
  else
    echo "FAIL $label (${took} s): see $log"
    [ $code -eq 124 ] && echo "  killed after 600 s"
    grep "^ERROR\|Assertion failed\|%Error\|^FAIL" "$log" | head -5 | sed 's/^/  /'
    grep -q "^PASS\|^FAIL\|Assertion failed\|%Error" "$log" || echo "  no outcome line, exit code $code"
    [ $expect_fail -eq 0 ] && failed=$((failed + 1))
    cases_failing="$cases_failing $name"
  fi
done

if [ -z "$cases_run" ]; then
  echo "FAIL no run matches --cases $selected"
  failed=1
fi

# A case fails as expected when any of its runs fails.
if [ $expect_fail -eq 1 ]; then
  for name in $cases_run; do
    case " $cases_failing " in
      *" $name "*) passed=$((passed + 1)); echo "expected failure: $name fails" ;;
      *) failed=$((failed + 1)); echo "unexpected pass: $name passes every run" ;;
    esac
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
