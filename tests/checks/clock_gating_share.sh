#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
export PROJECT_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/checks/tests/clock_gating
mkdir -p $work

# one flop of two behind a gate
cat >$work/half_gated.v <<'NETLIST'
module rdc_chip (core_clk, adc_clk, host_clk, rst_core_n, enable, d, q);
  input core_clk, adc_clk, host_clk, rst_core_n, enable, d;
  output [1:0] q;
  wire gated_clk;
  sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 u_gated (.CLK(gated_clk), .D(d), .RESET_B(rst_core_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_free (.CLK(core_clk), .D(d), .RESET_B(rst_core_n), .Q(q[1]));
endmodule
NETLIST

CHECK_INPUT=$work/half_gated.v openroad -no_init -exit -threads 1 scripts/clock_gating_share.tcl >$work/half_gated.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^clock_gating_share_pct 50.0' $work/half_gated.log &&
   grep -q '^FAIL clock gating' $work/half_gated.log; then
  echo "PASS clock_gating_share refuses a netlist with half its flops gated"
else
  echo "FAIL clock_gating_share accepted a netlist with half its flops gated (exit $status)"
  tail -5 $work/half_gated.log
  exit 1
fi

CHECK_INPUT=$work/missing.v openroad -no_init -exit -threads 1 scripts/clock_gating_share.tcl >$work/missing.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL clock gating' $work/missing.log; then
  echo "PASS clock_gating_share fails on a missing netlist"
else
  echo "FAIL clock_gating_share did not fail on a missing netlist (exit $status)"
  exit 1
fi
