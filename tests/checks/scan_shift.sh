#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
work=build/scan/tests
run=build/scan/rdc_chip
mkdir -p $work

for file in netlist.v chain0.txt chain1.txt chain2.txt; do
  if [ ! -s $run/$file ]; then
    echo "FAIL no $run/$file, run make scan-shift first"
    exit 1
  fi
done

# BAD NETLISTS
# The cut ties the scan input of the middle flop of the host chain low. The
# swap exchanges the scan inputs of the middle flops of the core and channel
# chains, which keeps the number of flops on the chains.
python3 - $run $work <<'PYTHON'
import re
import sys

run, work = sys.argv[1:]
text = open(f"{run}/netlist.v").read()


def middle(chain):
    members = open(f"{run}/chain{chain}.txt").read().split()
    return members[len(members) // 2]


def scan_input(text, name):
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape("\\" + name + " " if not re.fullmatch(r"\w+", name) else name)
                      + r"\s*\(.*?\.SCD\((\\\S+\s|[^()\s]+)\)", text, re.S)
    if not match:
        sys.exit(f"no scan input on {name}")
    return match.span(1), match.group(1)


span, _ = scan_input(text, middle(1))
open(f"{work}/cut.v", "w").write(text[:span[0]] + "1'b0" + text[span[1]:])

first, first_net = scan_input(text, middle(0))
second, second_net = scan_input(text, middle(2))
spans = sorted([(first, second_net), (second, first_net)])
swapped = text
for (start, end), net in reversed(spans):
    swapped = swapped[:start] + net + swapped[end:]
open(f"{work}/swap.v", "w").write(swapped)
PYTHON
[ $? -eq 0 ] || { echo "FAIL scan shift test could not edit $run/netlist.v"; exit 1; }

# RUNS
status=0
scripts/scan_shift_sim $work/cut.v cut_test >$work/cut.log 2>&1
result=$?
if [ $result -ne 0 ] && grep -q '^SCAN FAIL chain 1 (host)' $work/cut.log &&
   grep -q '^FAIL scan shift: a chain does not return its pattern' $work/cut.log; then
  echo "PASS scan_shift_sim refuses a host chain cut in the middle"
else
  echo "FAIL scan_shift_sim on a host chain cut in the middle (exit $result)"
  tail -5 $work/cut.log
  status=1
fi

scripts/scan_shift_sim $work/swap.v swap_test >$work/swap.log 2>&1
result=$?
if [ $result -ne 0 ] && grep -q '^SCAN FAIL chain 0 (core)' $work/swap.log &&
   grep -q '^SCAN FAIL chain 2 (channel)' $work/swap.log &&
   grep -q '^FAIL scan shift: a chain does not return its pattern' $work/swap.log; then
  echo "PASS scan_shift_sim refuses core and channel chains with two scan inputs swapped"
else
  echo "FAIL scan_shift_sim on core and channel chains with two scan inputs swapped (exit $result)"
  tail -5 $work/swap.log
  status=1
fi
exit $status
