#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

BUILD=build/chan/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

MODELS="tb/models/sg13g2_slgcp_1.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
UNITS="rtl/clock_gate.sv rtl/sync_bit.sv rtl/sync_vector.sv rtl/reset_sync.sv rtl/sram_1p.sv \
  rtl/async_fifo.sv rtl/laser_out.sv rtl/write_path.sv rtl/adc_capture.sv"
CHIP="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"

failed=0
passed=0

build() {
  top=$1
  shift
  if ! timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -DFUNCTIONAL --assert --top-module "$top" -Mdir "$BUILD/$top" $MODELS "$@" >"$BUILD/$top.build.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $top build: see $BUILD/$top.build.log"
    return 1
  fi
}

run() {
  top=$1
  shift
  log="$BUILD/$top$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  timeout 600 "$BUILD/$top/V$top" "$@" >"$log" 2>&1
  if grep -q "^PASS" "$log" && ! grep -q "ERROR\|FAIL\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    grep "^PASS" "$log"
  else
    failed=$((failed + 1))
    echo "FAIL $top $*: see $log"
    grep "ERROR\|FAIL\|Assertion" "$log" | head -5
  fi
}

if build write_path_tb $UNITS tests/unit/write_path_tb.sv; then
  for name in basic abort underrun; do
    run write_path_tb +case=$name
  done
fi

if build chan_capture_tb $UNITS tests/unit/chan_capture_tb.sv; then
  run chan_capture_tb
fi

# pad cells drive their inout pads from the input side
if build core_smoke_tb -Wno-ASSIGNIN -Wno-PINMISSING $CHIP tests/unit/core_smoke_tb.sv; then
  run core_smoke_tb
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
