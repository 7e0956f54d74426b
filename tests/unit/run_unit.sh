#!/bin/sh
set -e
top=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=$root/build/unit/$top
mkdir -p $out
cd $root
timeout 600 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module $top -Mdir $out -o $top \
  tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  rtl/clock_gate.sv rtl/sync_bit.sv rtl/sync_vector.sv "$@" > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
timeout 600 $out/$top | tee $out/run.log | tail -40
