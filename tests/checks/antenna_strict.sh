#!/bin/bash
# The strict antenna check against small layouts: a gate under a Metal2
# plate at a given ratio, with or without an n+ diode joined on Metal1.
set -u
cd "$(dirname "$0")/../.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/checks/tests/antenna
mkdir -p $work
python=${PYTHON_EXE:-python3}
failed=0

make_gate() {
  $python - "$@" <<'LAYOUT'
import sys
import klayout.db as kdb
out, ratio, diode = sys.argv[1], float(sys.argv[2]), sys.argv[3] == "diode"
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna")
def shape(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(kdb.Box(*[round(v * 1000) for v in (x0, y0, x1, y1)]))
ACTIV, POLY, CONT, METAL1, VIA1, METAL2 = 1, 5, 6, 8, 19, 10
# gate 0.13 x 0.6 um
shape(ACTIV, 0, 0, 1.0, 0.6)
shape(POLY, 0.435, -0.3, 0.565, 2.0)
shape(POLY, 0.3, 1.5, 0.7, 2.0)
shape(CONT, 0.42, 1.67, 0.58, 1.83)
shape(METAL1, 0.3, 1.5, 0.7, 2.0)
shape(VIA1, 0.41, 1.66, 0.59, 1.84)
# Metal2 plate: with Metal1 (0.2 um2) and Via1, the ratio at Metal2 is about the given one
side = ((ratio * 0.078) - 0.2) ** 0.5
if sys.argv[3] == "above":
    shape(METAL1, 0, 2.0, side, 2.0 + side)
    shape(ACTIV, 2.0, 0, 3.0, 1.0)
    shape(CONT, 2.42, 0.42, 2.58, 0.58)
    shape(METAL1, 2.3, 0.3, 2.7, 0.7)
    shape(VIA1, 2.41, 0.41, 2.59, 0.59)
    shape(METAL2, 0.3, 0.3, 2.7, 2.0)
else:
    shape(METAL2, 0, 1.5, side, 1.5 + side)
if diode:
    shape(ACTIV, 2.0, 0, 3.0, 1.0)
    shape(CONT, 2.42, 0.42, 2.58, 0.58)
    shape(METAL1, 0.3, 0.3, 2.7, 0.7)
    shape(METAL1, 0.3, 0.3, 0.7, 2.0)
layout.write(out)
LAYOUT
}

expect() {
  local want=$1 name=$2 pattern=$3
  python3 scripts/check_antenna_strict.py $work/$name.gds antenna $work/$name --threads 1 >$work/$name.log 2>&1
  local status=$?
  if [ $want = fail ] && [ $status -ne 0 ] && grep -q "^FAIL antenna strict: $pattern" $work/$name.log; then
    echo "PASS check_antenna_strict refuses $name"
  elif [ $want = pass ] && [ $status -eq 0 ] && grep -q "^PASS antenna strict: $pattern" $work/$name.log; then
    echo "PASS check_antenna_strict accepts $name"
  else
    echo "FAIL check_antenna_strict on $name, expected to $want (exit $status)"
    tail -5 $work/$name.log
    failed=1
  fi
}

make_gate $work/ratio_300.gds 300 none
make_gate $work/ratio_210.gds 210 none
make_gate $work/ratio_300_diode.gds 300 diode
make_gate $work/ratio_300_diode_above.gds 300 above
expect fail ratio_300 "1 gates over the limit"
expect pass ratio_210 "no gate over 220, 1 between"
expect pass ratio_300_diode "no gate over 220, 0 between"
expect fail ratio_300_diode_above "1 gates over the limit"
expect fail missing "no GDS"
exit $failed
