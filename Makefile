FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
BUILD ?= build/flow

RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/rdc_chip/base

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# The stages time the func mode alone, so only its SDC is an input of theirs.
SDC = constraints/func.sdc constraints/common.sdc
FLOW_TCL = flow/common.tcl flow/settings.tcl

export FLOW_HOME PDK_ROOT NUM_CORES
export FLOW_RESULTS = $(abspath $(RESULTS))
export FLOW_REPORTS = $(abspath $(REPORTS))
export PROJECT_ROOT = $(CURDIR)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

SHELL = /bin/bash
.PHONY: all synth floorplan place image check test ci ci-flow early clean FORCE
all: place image

# SYNTHESIS
synth: $(RESULTS)/1_synth.v

$(STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(RTL) flow/config.mk flow/synth_keep.tcl constraints/func.sdc constraints/common.sdc

# ORFS judges by date, so its results are cleared whenever the content changed.
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(RESULTS) $(LOGS)
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v >$(LOGS)/1_synth.log 2>&1 || (tail -30 $(LOGS)/1_synth.log; exit 1)
	@mkdir -p $(REPORTS)
	cp $(ORFS_WORK)/reports/ihp-sg13g2/rdc_chip/base/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own.
# stage(name, previous database, own inputs)
define stage
$(STAMPS)/$(1).sha: $(2) FORCE
	@scripts/stamp.sh $$@ $(2) flow/$(1).tcl $(FLOW_TCL) $(SDC) $(3)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) flow/$(1).tcl >$(LOGS)/$(1).log 2>&1 || \
	  (tail -40 $(LOGS)/$(1).log; exit 1)
	@test -s $$@
endef

$(eval $(call stage,2_1_floorplan,$(RESULTS)/1_synth.v,))
$(eval $(call stage,2_2_macros,$(RESULTS)/2_1_floorplan.odb,))
$(eval $(call stage,2_3_scan,$(RESULTS)/2_2_macros.odb,))
$(eval $(call stage,2_4_pdn,$(RESULTS)/2_3_scan.odb,flow/row_end_straps.tcl))
$(eval $(call stage,3_1_global_place,$(RESULTS)/2_4_pdn.odb,))
$(eval $(call stage,3_2_scan_chains,$(RESULTS)/3_1_global_place.odb,))
$(eval $(call stage,3_3_repair,$(RESULTS)/3_2_scan_chains.odb,flow/reset_tree.tcl))
$(eval $(call stage,3_4_detail_place,$(RESULTS)/3_3_repair.odb,))

floorplan: $(RESULTS)/2_4_pdn.odb
place: $(RESULTS)/3_4_detail_place.odb

image: $(REPORTS)/placed.png
$(REPORTS)/placed.png: $(RESULTS)/3_4_detail_place.odb flow/image.tcl flow/image.py
	$(OPENROAD) flow/image.tcl >$(LOGS)/image.log 2>&1 || (tail -20 $(LOGS)/image.log; exit 1)
	klayout -b -r flow/image.py >>$(LOGS)/image.log 2>&1 || (tail -20 $(LOGS)/image.log; exit 1)
	@test -s $@

# CHECKS
check: $(RESULTS)/3_4_detail_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v '^\[INFO ODB'; \
	  exit $${PIPESTATUS[0]}
	for mode in func shift mbist; do \
	  CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl >$(LOGS)/check_$$mode.log 2>&1 || \
	    { tail -30 $(LOGS)/check_$$mode.log; exit 1; }; tail -1 $(LOGS)/check_$$mode.log; \
	done

test: $(RESULTS)/3_4_detail_place.odb $(RESULTS)/3_1_global_place.odb
	tests/floorplan/run.sh $(RESULTS)/3_4_detail_place.odb
	tests/constraints/run.sh $(RESULTS)/3_1_global_place.odb

# Synthesis through global placement, with the checks that stop a landing:
# names in the SDC that match nothing, unconstrained endpoints, an illegal
# macro placement and an unconnected supply.
ci-flow: $(RESULTS)/3_2_scan_chains.odb
	CHECK_DB=$< CHECK_GLOBAL=1 $(OPENROAD) scripts/check_floorplan.tcl >$(LOGS)/ci_floorplan.log 2>&1 || \
	  { grep -v '^\[INFO' $(LOGS)/ci_floorplan.log | tail -30; exit 1; }
	tail -1 $(LOGS)/ci_floorplan.log
	for mode in func shift mbist; do \
	  CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl >$(LOGS)/ci_$$mode.log 2>&1 || \
	    { tail -30 $(LOGS)/ci_$$mode.log; exit 1; }; tail -1 $(LOGS)/ci_$$mode.log; \
	done

early: $(RESULTS)/3_4_detail_place.odb
	signoff run signoff/rdc_chip.toml --early $< --out $(BUILD)/early

# The landing checks: sign-off's function group, the flow through global
# placement and scan stitching, sign-off's early run on that database, and
# the tests that show the floorplan and constraint checks failing.
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

# OWN CHECKS
# Figures that sign-off does not measure. Each target fails on a violation
# and whenever its script cannot run. CHECK_NETLIST and CHECK_GRID move to the
# final netlist and GDS once they exist, and CHECK_SPEF to its parasitics.
CHECKS = build/checks
CHECK_NETLIST ?= $(RESULTS)/1_synth.v
CHECK_SPEF ?=
CHECK_GRID ?= $(RESULTS)/2_4_pdn.odb
FINAL_DB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
# The clock tree check times the slow corner, on sign-off's slow-corner
# capacitance (flow/6_2_final.tcl).
CLOCK_SPEF ?= $(RESULTS)/6_final_slow.spef
OWN_OPENROAD = openroad -no_init -exit -threads 3
QUIET = grep -v -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD' -e '^Features' -e 'license'

.PHONY: own-checks xprop xprop-rtl clock-gating power tm2-spacing clock-tree signal-layers check-tests scan-shift \
  floorplan-final antenna-strict
own-checks: xprop clock-gating power tm2-spacing signal-layers scan-shift floorplan-final mbist-final

xprop:
	scripts/xprop_sim $(CHECK_NETLIST)

# Icarus does not build the RTL yet, see the verification note.
xprop-rtl:
	scripts/xprop_sim rtl

clock-gating:
	@mkdir -p $(CHECKS)
	CHECK_INPUT=$(CHECK_NETLIST) $(OWN_OPENROAD) scripts/clock_gating_share.tcl >$(CHECKS)/clock_gating.log 2>&1; \
	  status=$$?; $(QUIET) $(CHECKS)/clock_gating.log | tail -6; exit $$status

power:
	scripts/power_workloads $(CHECK_NETLIST) $(CHECK_SPEF)

tm2-spacing:
	python3 scripts/check_tm2_spacing.py $(CHECK_GRID) $(CHECKS)/tm2 2>&1 | $(QUIET); exit $${PIPESTATUS[0]}

# Stands in for sign-off's top-layer item, which counts the bond pads'
# TopMetal2 openings as signal wiring.
signal-layers:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/check_signal_layers.tcl >$(CHECKS)/signal_layers.log 2>&1; \
	  status=$$?; $(QUIET) $(CHECKS)/signal_layers.log | tail -3; exit $$status

# The floorplan check on the finished layout, where the utilization must
# reach the routed target.
floorplan-final:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(FINAL_DB) CHECK_ROUTED=1 $(OWN_OPENROAD) scripts/check_floorplan.tcl >$(CHECKS)/floorplan.log 2>&1; \
	  status=$$?; grep -e '^utilization' -e '^pad' -e '^FAIL' $(CHECKS)/floorplan.log | tail -12; \
	  if [ $$status -eq 0 ]; then echo "PASS floorplan and routed utilization"; \
	  else echo "FAIL floorplan or routed utilization"; fi; exit $$status

clock-tree:
	@mkdir -p $(CHECKS)
	CHECK_INPUT=$(FINAL_DB) CHECK_SPEF=$(CLOCK_SPEF) $(OWN_OPENROAD) scripts/clock_tree_check.tcl \
	  >$(CHECKS)/clock_tree.log 2>&1; status=$$?; $(QUIET) $(CHECKS)/clock_tree.log | tail -12; exit $$status

# The synthesized netlist has no chains, so the shift runs on the final
# netlist once it exists unless CHECK_NETLIST is given.
SCAN_NETLIST = $(if $(and $(filter file,$(origin CHECK_NETLIST)),$(wildcard $(FINAL)/rdc_chip.v)),$(FINAL)/rdc_chip.v,$(CHECK_NETLIST))

scan-shift:
	scripts/scan_shift_sim $(SCAN_NETLIST)

# The antenna ratios of the final GDS with the SRAMs' own metal and gates,
# where a driver or diode counts only from the metal that joins it
# (scripts/check_antenna_strict.py). It takes over half an hour.
ANTENNA_THREADS ?= 4
antenna-strict:
	python3 scripts/check_antenna_strict.py $(FINAL)/rdc_chip.gds rdc_chip $(CHECKS)/antenna \
	  --threads $(ANTENNA_THREADS) --db $(FINAL_DB)

check-tests:
	@status=0; for test in tests/checks/*.sh; do $$test || status=1; done; exit $$status

# BACK END
# Clock tree, routing and finishing, one database a stage as above. With
# ECO=1 the final views come from an ECO round on the filled database, which
# starts from the parasitics that sign-off extracted from the views before
# it, and the laser stage after it: make gds, then make eco-parasitics, then
# make ECO=1 gds. With ECO=2 a second round follows, which starts from
# sign-off's extraction of the first round's views: make ECO=1
# trim-parasitics, then make ECO=2 gds. With ECO=3 a third round follows,
# the second round's script again, from the flow's own final extraction of
# the second round's views at sign-off's corners: make ECO=2
# retrim-parasitics, then make ECO=3 gds. With ECO=4 the clock round
# follows, from the same extraction of the third round's views, and the
# antenna round after it: make ECO=3 clock-parasitics, then make ECO=4 gds.
# make signoff runs all of these,
# and the extractions each time, so run it on a build whose ECO rounds have
# not run yet (an empty one for a release).
ECO ?= 0
FINAL_INPUT = $(if $(filter 4,$(ECO)),7_6_antenna,$(if $(filter 3,$(ECO)),7_4_retrim,$(if $(filter 2,$(ECO)),7_3_trim,$(if $(filter 1,$(ECO)),7_2_laser_hold,6_1_fill))))
ECO_PARASITICS = $(abspath $(BUILD))/eco/parasitics
TRIM_PARASITICS = $(abspath $(BUILD))/trim/parasitics
RETRIM_PARASITICS = $(abspath $(BUILD))/retrim/parasitics
CLOCK_PARASITICS = $(abspath $(BUILD))/clock/parasitics
export FINAL_INPUT ECO_PARASITICS TRIM_PARASITICS RETRIM_PARASITICS CLOCK_PARASITICS

$(eval $(call stage,4_1_cts,$(RESULTS)/3_4_detail_place.odb,))
$(eval $(call stage,4_2_cts_repair,$(RESULTS)/4_1_cts.odb,flow/scan_reorder.tcl))
$(eval $(call stage,4_3_mbist_hold,$(RESULTS)/4_2_cts_repair.odb,constraints/mbist.sdc))
$(eval $(call stage,4_4_laser_hold,$(RESULTS)/4_3_mbist_hold.odb,))
$(eval $(call stage,5_1_global_route,$(RESULTS)/4_4_laser_hold.odb,flow/macro_diodes.tcl))
$(eval $(call stage,5_2_detail_route,$(RESULTS)/5_1_global_route.odb,))
$(eval $(call stage,6_1_fill,$(RESULTS)/5_2_detail_route.odb,))
$(eval $(call stage,7_1_eco,$(RESULTS)/6_1_fill.odb,flow/eco.tcl flow/macro_diodes.tcl constraints/shift.sdc constraints/mbist.sdc \
  $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef))
$(eval $(call stage,7_2_laser_hold,$(RESULTS)/7_1_eco.odb,flow/eco.tcl flow/macro_diodes.tcl $(ECO_PARASITICS)/fast_1p32V_m40C.spef))
$(eval $(call stage,7_3_trim,$(RESULTS)/7_2_laser_hold.odb,flow/eco.tcl flow/macro_diodes.tcl constraints/shift.sdc constraints/mbist.sdc \
  $(TRIM_PARASITICS)/slow_1p08V_125C.spef $(TRIM_PARASITICS)/fast_1p32V_m40C.spef))
$(eval $(call stage,7_4_retrim,$(RESULTS)/7_3_trim.odb,flow/7_3_trim.tcl flow/eco.tcl flow/macro_diodes.tcl constraints/shift.sdc \
  constraints/mbist.sdc $(RETRIM_PARASITICS)/slow_1p08V_125C.spef $(RETRIM_PARASITICS)/fast_1p32V_m40C.spef))
$(eval $(call stage,7_5_clock,$(RESULTS)/7_4_retrim.odb,flow/eco.tcl flow/macro_diodes.tcl constraints/shift.sdc constraints/mbist.sdc \
  $(CLOCK_PARASITICS)/slow_1p08V_125C.spef $(CLOCK_PARASITICS)/fast_1p32V_m40C.spef))
$(eval $(call stage,7_6_antenna,$(RESULTS)/7_5_clock.odb,flow/eco.tcl flow/macro_diodes.tcl flow/antenna_islands.py \
  constraints/shift.sdc constraints/mbist.sdc $(CLOCK_PARASITICS)/slow_1p08V_125C.spef $(CLOCK_PARASITICS)/fast_1p32V_m40C.spef))
$(eval $(call stage,6_2_final,$(RESULTS)/$(FINAL_INPUT).odb,))

.PHONY: cts route final gds signoff
cts: $(RESULTS)/4_4_laser_hold.odb
route: $(RESULTS)/5_2_detail_route.odb
final: $(RESULTS)/6_2_final.odb

# GDS
# KLayout streams the final DEF with the kit's cells, then the kit's scripts
# add the seal ring along the die edge and the TopMetal fill. flow/fill.py
# then fills Activ, poly and Metal1 to Metal5 in tiles, because the kit's
# Activ fill takes hours on this die and its metal fill leaves the core below
# the density limits. The technology file is made at run time, since its LEF
# paths count from the DEF's folder.
FINAL = $(BUILD)/final
GDS_WORK = $(BUILD)/gds
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)
GDS_CELLS = $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/gds/$(cell).gds)
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
# The SRAM views hold empty placeholder cells.
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: $(FINAL)/rdc_chip.gds

$(STAMPS)/gds.sha: $(RESULTS)/6_2_final.odb FORCE
	@scripts/stamp.sh $@ $(RESULTS)/6_2_final.odb flow/fill.py

$(FINAL)/rdc_chip.gds: $(STAMPS)/gds.sha
	@mkdir -p $(GDS_WORK) $(FINAL) $(LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(GDS_WORK)/sg13g2.lyt --lef-files $(GDS_LEFS) --reference-dir $(RESULTS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=rdc_chip -rd in_def=$(RESULTS)/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$(GDS_WORK)/streamed.gds -rd tech_file=$(GDS_WORK)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  >$(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	! grep -e '^\[ERROR' -e 'WARNING.*not found' $(LOGS)/6_gds.log
	size=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(RESULTS)/6_final.def); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$size -rd height=$$size \
	  -rd input=$(GDS_WORK)/streamed.gds -rd output=$(GDS_WORK)/sealed.gds >>$(LOGS)/6_gds.log 2>&1 || \
	  (tail -20 $(LOGS)/6_gds.log; exit 1)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(GDS_WORK)/topmetal.gds -rd no_activ \
	  -rd no_metal $(GDS_WORK)/sealed.gds >>$(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	klayout -zz -r flow/fill.py -rd input=$(GDS_WORK)/topmetal.gds -rd output=$(GDS_WORK)/filled.gds \
	  >>$(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	cp $(RESULTS)/6_final.odb $(FINAL)/rdc_chip.odb
	cp $(RESULTS)/6_final.v $(FINAL)/rdc_chip.v
	cp $(GDS_WORK)/filled.gds $@

# SIGN-OFF
# Sign-off as a whole, then the own checks on the final views. Every verdict
# is printed at the end, and the target fails if any of them failed.
SIGNOFF_CHECKS = CHECK_NETLIST=$(FINAL)/rdc_chip.v CHECK_SPEF=$(RESULTS)/6_final.spef \
  CHECK_GRID=$(FINAL)/rdc_chip.odb FINAL_DB=$(FINAL)/rdc_chip.odb FINAL_SPEF=$(RESULTS)/6_final.spef \
  CLOCK_SPEF=$(RESULTS)/6_final_slow.spef

# The parasitics come from sign-off's extraction of the views without the
# ECO round.
.PHONY: eco-parasitics
eco-parasitics: $(FINAL)/rdc_chip.gds
	signoff run signoff/rdc_chip.toml -D build=$(BUILD) --only parasitics --out $(BUILD)/eco \
	  >$(LOGS)/eco_parasitics.log 2>&1 || (tail -20 $(LOGS)/eco_parasitics.log; exit 1)
	@test -s $(ECO_PARASITICS)/slow_1p08V_125C.spef && test -s $(ECO_PARASITICS)/fast_1p32V_m40C.spef

# The same extraction of the first round's views, for the second round.
.PHONY: trim-parasitics
trim-parasitics: $(FINAL)/rdc_chip.gds
	signoff run signoff/rdc_chip.toml -D build=$(BUILD) --only parasitics --out $(BUILD)/trim \
	  >$(LOGS)/trim_parasitics.log 2>&1 || (tail -20 $(LOGS)/trim_parasitics.log; exit 1)
	@test -s $(TRIM_PARASITICS)/slow_1p08V_125C.spef && test -s $(TRIM_PARASITICS)/fast_1p32V_m40C.spef

# The final extraction of the second round's views at sign-off's corners,
# for the third round. It needs no GDS: the flow's extraction is sign-off's.
.PHONY: retrim-parasitics
retrim-parasitics: $(RESULTS)/6_2_final.odb
	@mkdir -p $(RETRIM_PARASITICS)
	cp $(RESULTS)/6_final_slow.spef $(RETRIM_PARASITICS)/slow_1p08V_125C.spef
	cp $(RESULTS)/6_final_fast.spef $(RETRIM_PARASITICS)/fast_1p32V_m40C.spef

# The same for the clock round.
.PHONY: clock-parasitics
clock-parasitics: $(RESULTS)/6_2_final.odb
	@mkdir -p $(CLOCK_PARASITICS)
	cp $(RESULTS)/6_final_slow.spef $(CLOCK_PARASITICS)/slow_1p08V_125C.spef
	cp $(RESULTS)/6_final_fast.spef $(CLOCK_PARASITICS)/fast_1p32V_m40C.spef

# The whole chip with its three ECO rounds and the clock round, then
# sign-off and the own checks.
signoff:
	$(MAKE) --no-print-directory ECO=0 eco-parasitics
	$(MAKE) --no-print-directory ECO=1 trim-parasitics
	$(MAKE) --no-print-directory ECO=2 retrim-parasitics
	$(MAKE) --no-print-directory ECO=3 clock-parasitics
	$(MAKE) --no-print-directory ECO=4 $(FINAL)/rdc_chip.gds
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS) antenna-strict >$(LOGS)/signoff_antenna-strict.log 2>&1 & \
	antenna=$$!; \
	signoff run signoff/rdc_chip.toml -D build=$(BUILD) >$(LOGS)/signoff.log 2>&1 || status=1; \
	for check in own-checks clock-tree ir; do \
	  $(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) $$check >$(LOGS)/signoff_$$check.log 2>&1 || status=1; \
	done; \
	wait $$antenna || status=1; \
	echo "signoff:      $$(tail -1 $(LOGS)/signoff.log)"; \
	for check in own-checks clock-tree ir antenna-strict; do \
	  echo "$$check: $$(grep -h -e '^PASS' -e '^FAIL' $(LOGS)/signoff_$$check.log | tr '\n' ' ')"; \
	done; \
	exit $$status
# HAND-OFF VIEWS
# Layout, abstract, netlists, timing models, parasitics and constraints of
# the final chip in $(BUILD)/views, after make gds or make signoff. The
# target builds nothing upstream, so it never starts the flow again.
SIGNOFF_OUT ?= build/signoff/rdc_chip
export SIGNOFF_OUT

.PHONY: views pad-table
views:
	scripts/views $(BUILD)

# The pad table of the final database. RUN_NAME names the run in the file.
PAD_TABLE ?= doc/pad_table.rst

pad-table:
	@test -n "$(RUN_NAME)" || { echo "pad-table: give the run's name, as in RUN_NAME=r15"; exit 1; }
	@mkdir -p $(LOGS)
	PAD_DB=$(FINAL)/rdc_chip.odb PAD_TABLE=$(PAD_TABLE) PAD_RUN=$(RUN_NAME) $(OWN_OPENROAD) \
	  scripts/pad_table.tcl >$(LOGS)/pad_table.log 2>&1 || (tail -20 $(LOGS)/pad_table.log; exit 1)
	tail -1 $(LOGS)/pad_table.log
# MBIST
# March C- through the pins on the final netlist with the kit's SRAM models,
# one line a port with its first failing address. mbist-faults runs the same
# bench with faulty SRAM models on the RTL, or on MBIST_FAULT_DESIGN, and is
# also the test of mbist-final, so check-tests runs it too.
MBIST_NETLIST ?= $(FINAL)/rdc_chip.v
MBIST_FAULT_DESIGN ?= rtl

.PHONY: mbist-final mbist-faults
mbist-final:
	scripts/mbist_final_sim $(MBIST_NETLIST)

mbist-faults:
	tests/checks/mbist_final.sh $(MBIST_FAULT_DESIGN)

# IR DROP BY WORKLOAD
# Static drop on each rail for every workload and at 1.25 times full-load
# read, fed from the eight core supply pads, with the activity of make power.
.PHONY: ir
ir:
	IR_VCDS=$(CHECKS)/power scripts/ir_workloads $(FINAL_DB) $(FINAL_SPEF)
