#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
routed=${ROUTED_DB:-build/flow/final/rdc_chip.odb}
work=${CHECK_WORK:-build/checks/tests/views}
rm -rf $work
mkdir -p $work
status=0

pass() {
  echo "PASS $1"
}

refuse() {
  echo "FAIL $1"
  status=1
}

# VIEW LIST
# A complete set of stand-in views passes, and the same set with one empty
# timing model must not.
views=$work/views
mkdir -p $views
echo layout >$views/rdc_chip.gds
echo "MACRO rdc_chip" >$views/rdc_chip.lef
echo "module rdc_chip" >$views/rdc_chip.v
echo "inout VDD;" >$views/rdc_chip_pg.v
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  echo "cell (rdc_chip) {" >$views/rdc_chip_$corner.lib
  echo '*DESIGN "rdc_chip"' >$views/rdc_chip_$corner.spef
done
for mode in func shift; do
  echo "create_clock -name clk" >$views/rdc_chip_$mode.sdc
done
echo "Parasitics: stand-in" >$views/README.txt
if scripts/views --check $views "func shift" >$work/complete.log 2>&1; then
  : >$views/rdc_chip_typ_1p20V_25C.lib
  if scripts/views --check $views "func shift" >$work/empty.log 2>&1; then
    refuse "scripts/views accepted an empty timing model"
  elif grep -q '^FAIL views: .*rdc_chip_typ_1p20V_25C.lib' $work/empty.log; then
    pass "scripts/views refuses an empty timing model"
  else
    refuse "scripts/views failed on an empty timing model without naming it"
    cat $work/empty.log
  fi
else
  refuse "scripts/views refused a complete set of stand-in views"
  cat $work/complete.log
fi

# MODE COMPOSITION
# A source line that names its file through a variable cannot be inlined.
sdc=$(realpath -m $work/loose.sdc)
echo 'source $constraints/common.sdc' >$sdc
printf '[[mode]]\nname = "func"\nsdc = ["%s"]\n' $sdc >$work/loose.toml
if scripts/compose_sdc $work/loose.toml func $work/composed.sdc >$work/compose.log 2>&1; then
  refuse "scripts/compose_sdc inlined a source line it cannot resolve"
elif grep -q '^FAIL compose_sdc: .*cannot resolve' $work/compose.log; then
  pass "scripts/compose_sdc refuses a source line it cannot resolve"
else
  refuse "scripts/compose_sdc failed without naming the source line"
  cat $work/compose.log
fi

# PAD TABLE
# The routed chip with one bond pad removed leaves a pad without its own.
if [ ! -s "$routed" ]; then
  refuse "pad table test: no routed database at $routed"
  exit 1
fi
cat >$work/remove_bond.tcl <<EOF
read_db $routed
set bond [[ord::get_db_block] findInst IO_BOND_u_pad_s_core_clk]
if {\$bond eq "NULL"} {
  puts "no bond pad IO_BOND_u_pad_s_core_clk"
  exit 1
}
odb::dbInst_destroy \$bond
write_db $work/no_bond.odb
EOF
if ! openroad -no_init -exit -threads 1 $work/remove_bond.tcl >$work/remove_bond.log 2>&1; then
  refuse "pad table test: cannot remove a bond pad, see $work/remove_bond.log"
else
  PAD_DB=$work/no_bond.odb PAD_TABLE=$work/pad_table.rst PAD_RUN=test \
    openroad -no_init -exit -threads 1 scripts/pad_table.tcl >$work/pad_table.log 2>&1
  table_status=$?
  if [ $table_status -ne 0 ] && grep -q '^FAIL pad table: .*u_pad_s_core_clk' $work/pad_table.log; then
    pass "scripts/pad_table.tcl refuses a pad without a bond pad"
  else
    refuse "scripts/pad_table.tcl accepted a pad without a bond pad (exit $table_status)"
    tail -5 $work/pad_table.log
  fi
fi
exit $status
