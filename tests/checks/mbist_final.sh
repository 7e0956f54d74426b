#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
design=${1:-rtl}
export MBIST_WORK=${MBIST_WORK:-build/checks/tests/mbist} MBIST_SRAMS=faulty
name=faulty_$(basename "${design%.*}")
work=$MBIST_WORK/$name
mkdir -p $MBIST_WORK

# FAULTS
# A cell stuck at 0 in the first coefficient SRAM, a decoder fault in the
# transmit FIFO SRAM that both ports share, and an address bit stuck on port A
# of the receive FIFO SRAM. March C- finds each first at these addresses, and
# the other seven ports must pass.
faults="+cell_fault=u_coef_ram[0]:5c:17:0 +alias_fault=u_tx_fifo_ram:a7:35 +port_fault=u_rx_fifo_ram:A:3:1"
expected="0 FAIL 0x5c
1 pass none
2 pass none
3 pass none
4 pass none
5 pass none
6 pass none
7 FAIL 0x08
8 pass none
9 FAIL 0xa7
10 FAIL 0xa7"
status=0

# RUNS
# The same build runs first without faults, so the models alone pass.
MBIST_PLUSARGS= scripts/mbist_final_sim $design $name >$MBIST_WORK/$name.clean.log 2>&1
result=$?
if [ $result -eq 0 ] && grep -q '^PASS mbist' $MBIST_WORK/$name.clean.log; then
  echo "PASS mbist_final_sim passes the faulty SRAM models with no fault placed"
else
  echo "FAIL mbist_final_sim on the faulty SRAM models with no fault placed (exit $result)"
  tail -5 $MBIST_WORK/$name.clean.log
  exit 1
fi

MBIST_REUSE=1 MBIST_PLUSARGS=$faults scripts/mbist_final_sim $design $name >$MBIST_WORK/$name.faults.log 2>&1
result=$?
seen=$(awk '/^ *[0-9]+  u_/ {print $1, $(NF-1), $NF}' $work/table.txt 2>/dev/null)
placed=$(grep -c '^FAULT' $MBIST_WORK/$name.faults.log)
if [ $result -ne 0 ] && [ "$placed" -eq 3 ] && [ "$seen" = "$expected" ] &&
   grep -q '^FAIL mbist: MBIST found failing SRAM ports' $MBIST_WORK/$name.faults.log; then
  echo "PASS mbist_final_sim refuses three faulty SRAMs, each at its first failing address, and passes the rest"
else
  echo "FAIL mbist_final_sim on three faulty SRAMs (exit $result, $placed faults placed)"
  diff <(echo "$expected") <(echo "$seen") | head -12
  status=1
fi
sed -n '/^MBIST on/,$p' $MBIST_WORK/$name.faults.log | sed 's/^/  /'
exit $status
