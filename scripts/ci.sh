#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

# FUNCTION
step function signoff run signoff/rdc_chip.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# EQUALIZER AGAINST RELEASE 1.0
step equalizer-compare tests/unit/run_equalizer_compare.sh
step equalizer-mutants tests/unit/equalizer_compare_mutants.sh
step equalizer-synth tests/unit/run_equalizer_synth.sh

# Yosys's carry-save pass got the first revision's fused signed products wrong.
step equalizer-synth-test sh -c 'mkdir -p build/unit && git show 5a48f3b:rtl/equalizer.sv >build/unit/equalizer_product_form.sv &&
  tests/unit/run_equalizer_synth.sh --revision build/unit/equalizer_product_form.sv --expect-fail'

# INTERPOLATOR AGAINST RELEASE 1.0
step farrow-compare tests/unit/run_farrow_compare.sh
step farrow-compare-test sh -c "mkdir -p build/unit && sed 's/times_phase(h1, mu_s2)) >>> 8)/times_phase(h1, mu_s2)) >>> 7)/' rtl/farrow.sv >build/unit/farrow_step3_shift.sv &&
  ! cmp -s rtl/farrow.sv build/unit/farrow_step3_shift.sv && tests/unit/run_farrow_compare.sh --revision build/unit/farrow_step3_shift.sv --expect-fail"

# READ RESTART, SHORT READS, WRITE END STATUS AND LOOP LATENCY AT THE PINS
step core-status tests/unit/run_core_status.sh
step core-status-test sh -c 'mkdir -p build/core_status/old &&
  for unit in read_path reg_file timing_loop rdc_core; do git show 6070243:rtl/$unit.sv >build/core_status/old/$unit.sv || exit 1; done &&
  tests/unit/run_core_status.sh --revision build/core_status/old/read_path.sv build/core_status/old/reg_file.sv \
    build/core_status/old/timing_loop.sv build/core_status/old/rdc_core.sv --expect-fail'
step chan-reset-test sh -c 'mkdir -p build/core_status/chan_reset &&
  for unit in read_path rdc_core; do git show b457872:rtl/$unit.sv >build/core_status/chan_reset/$unit.sv || exit 1; done &&
  tests/unit/run_core_status.sh --cases chan_reset_read --revision build/core_status/chan_reset/read_path.sv \
    build/core_status/chan_reset/rdc_core.sv --expect-fail'
step loop-budget-test sh -c "mkdir -p build/core_status/budget &&
  sed 's/LOOP_BUDGET = 13;/LOOP_BUDGET = 10;/' rtl/timing_loop.sv >build/core_status/budget/timing_loop.sv &&
  ! cmp -s rtl/timing_loop.sv build/core_status/budget/timing_loop.sv &&
  tests/unit/run_core_status.sh --cases loop_slow_adc@10 --revision build/core_status/budget/timing_loop.sv --expect-fail"
step loop-latency-test sh -c 'mkdir -p build/core_status/latency &&
  git show 4aa1ef2:rtl/timing_loop.sv >build/core_status/latency/timing_loop.sv &&
  tests/unit/run_core_status.sh --cases loop_slow_adc@18,loop_slow_adc@13.68 \
    --revision build/core_status/latency/timing_loop.sv --expect-fail'

# READ PATH AGAINST ITS MODEL, CYCLE BY CYCLE
step read-path tests/unit/run_read_path.sh

# FLOW THROUGH GLOBAL PLACEMENT
step flow make --no-print-directory ci-flow
step early signoff run signoff/rdc_chip.toml --early build/flow/results/3_2_scan_chains.odb --out build/signoff/ci-early

# CHECKS SEEN TO FAIL
step floorplan-test env CHECK_GLOBAL=1 tests/floorplan/run.sh build/flow/results/3_2_scan_chains.odb
step constraints-test tests/constraints/run.sh build/flow/results/3_1_global_place.odb
step antenna-test tests/checks/antenna_strict.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
