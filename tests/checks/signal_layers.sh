#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
routed=${ROUTED_DB:-build/flow/final/rdc_chip.odb}
work=build/checks/tests/signal_layers
mkdir -p $work

if [ ! -s "$routed" ]; then
  echo "FAIL check_signal_layers test: no routed database at $routed"
  exit 1
fi

# the routed chip uses Metal5 for signals, so a Metal4 limit must refuse it
CHECK_DB=$routed TOP_LAYER=Metal4 openroad -no_init -exit scripts/check_signal_layers.tcl >$work/metal4.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL signal layers: ' $work/metal4.log; then
  echo "PASS check_signal_layers refuses signal wires above a Metal4 limit"
else
  echo "FAIL check_signal_layers accepted signal wires above a Metal4 limit (exit $status)"
  tail -5 $work/metal4.log
  exit 1
fi
