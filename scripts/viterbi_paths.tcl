# Viterbi detector's two register stages at the slow corner, for the record
# on its branch-metric register (specification, section Equalizer operands): the
# worst paths into the add-compare-select registers (path_metric) and into
# the branch-metric registers (metric), with the clock tree propagated.
#   VITERBI_DB=build/signoff/rdc_chip/layout/final.odb \
#   VITERBI_SPEF=build/signoff/rdc_chip/parasitics/slow_1p08V_125C.spef \
#   PROJECT_ROOT=$PWD openroad -no_init -exit -threads 2 scripts/viterbi_paths.tcl
# It prints FAIL and exits 1 if a file is missing or a register group is
# not found.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach file [list $::env(VITERBI_DB) $::env(VITERBI_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL viterbi paths: cannot read $file"
    exit 1
  }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(VITERBI_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VITERBI_SPEF)] 1]
read_spef $::env(VITERBI_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

foreach group {path_metric metric} {
  set pins [get_pins -quiet "*u_viterbi.${group}\[*/D"]
  if {[llength $pins] == 0} {
    puts "FAIL viterbi paths: no $group registers"
    exit 1
  }
  puts "== $group: [llength $pins] registers"
  report_checks -to $pins -path_delay max -format end -group_path_count 3
  report_checks -to $pins -path_delay max
}
