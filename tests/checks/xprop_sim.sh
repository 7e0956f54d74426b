#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
work=build/checks/tests/xprop
mkdir -p $work

# host_tx_valid from a flop that no reset reaches
cat >$work/unreset.v <<'NETLIST'
module rdc_chip (adc_clk, adc_data, rst_chan_n, laser_clk, laser_gate, laser_lead, laser_trail, laser_level,
                 core_clk, rst_core_n, host_clk, rst_host_n, host_rx_data, host_rx_valid, host_rx_ready,
                 host_tx_ready, host_tx_data, host_tx_valid, scan_en, test_mode, scan_in, scan_out);
  input adc_clk, rst_chan_n, core_clk, rst_core_n, host_clk, rst_host_n, host_rx_valid, host_tx_ready;
  input scan_en, test_mode;
  input [7:0] adc_data;
  input [7:0] host_rx_data;
  input [2:0] scan_in;
  output laser_clk, laser_gate, host_rx_ready, host_tx_valid;
  output [3:0] laser_lead;
  output [3:0] laser_trail;
  output [1:0] laser_level;
  output [7:0] host_tx_data;
  output [2:0] scan_out;
  wire held;
  sg13g2_tiehi u_tie (.L_HI(held));
  sg13g2_dfrbpq_1 u_valid (.CLK(host_clk), .D(host_tx_valid), .RESET_B(held), .Q(host_tx_valid));
  assign {laser_clk, laser_gate, host_rx_ready, laser_lead, laser_trail, laser_level, host_tx_data, scan_out} = 0;
endmodule
NETLIST

scripts/xprop_sim $work/unreset.v unreset_test >$work/unreset.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^XPROP host_tx_valid is x' $work/unreset.log &&
   grep -q '^FAIL xprop: a control output is unknown after reset' $work/unreset.log; then
  echo "PASS xprop_sim refuses a netlist whose host_tx_valid has no reset"
else
  echo "FAIL xprop_sim on a netlist whose host_tx_valid has no reset (exit $status)"
  tail -5 $work/unreset.log
  exit 1
fi

scripts/xprop_sim $work/missing.v missing_test >$work/missing.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL xprop: no netlist' $work/missing.log; then
  echo "PASS xprop_sim fails on a missing netlist"
else
  echo "FAIL xprop_sim did not fail on a missing netlist (exit $status)"
  exit 1
fi
