#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
export PROJECT_ROOT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/checks/tests/tm2
mkdir -p $work
python=${PYTHON_EXE:-python3}
failed=0

# two 10 um lines side by side for 100 um, at a given gap
make_pair() {
  $python - "$1" "$2" <<'LAYOUT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("pair")
metal = layout.layer(134, 0)
gap = int(float(sys.argv[2]) * 1000)
top.shapes(metal).insert(kdb.Box(0, 0, 100000, 10000))
top.shapes(metal).insert(kdb.Box(0, 10000 + gap, 100000, 20000 + gap))
layout.write(sys.argv[1])
LAYOUT
}

expect() {
  local want=$1 name=$2 layout=$3
  $python scripts/check_tm2_spacing.py $layout $work/$name >$work/$name.log 2>&1
  local status=$?
  if [ $want = fail ] && [ $status -ne 0 ] && grep -q '^FAIL tm2 spacing' $work/$name.log; then
    echo "PASS check_tm2_spacing refuses $name"
  elif [ $want = pass ] && [ $status -eq 0 ] && grep -q '^PASS tm2 spacing' $work/$name.log; then
    echo "PASS check_tm2_spacing accepts $name"
  else
    echo "FAIL check_tm2_spacing on $name, expected to $want (exit $status)"
    tail -5 $work/$name.log
    failed=1
  fi
}

make_pair $work/gap_3um.gds 3.0
make_pair $work/gap_6um.gds 6.0
expect fail gap_3um $work/gap_3um.gds
expect pass gap_6um $work/gap_6um.gds
expect fail missing $work/missing.gds

# a copy of the grid database with a wide strap 3 um beside another
grid=build/flow/results/2_4_pdn.odb
if [ -s $grid ]; then
  openroad -python -no_init -exit /dev/stdin $grid $work/crowded.odb >$work/crowded_make.log 2>&1 <<'DATABASE'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
layer = db.getTech().findLayer("TopMetal2")
core = block.getCoreArea()
x = (core.xMin() + core.xMax()) // 2
straps = sorted(
    box.yMin()
    for net in block.getNets()
    for swire in net.getSWires()
    for box in swire.getWires()
    if box.getTechLayer() == layer and box.getDX() > box.getDY() and core.yMin() < box.yMin() < core.yMax()
)
y = next(low for low, high in zip(straps, straps[1:]) if high - low > 30000) + 4000
swire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
odb.dbSBox.create(swire, layer, x, y, x + 200000, y + 10000, "STRIPE")
odb.dbSBox.create(swire, layer, x, y + 13000, x + 200000, y + 23000, "STRIPE")
odb.write_db(db, sys.argv[2])
DATABASE
  expect fail crowded_grid $work/crowded.odb
else
  echo "FAIL no grid database at $grid"
  failed=1
fi

exit $failed
