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
SDC = constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc constraints/common.sdc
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
$(eval $(call stage,2_4_pdn,$(RESULTS)/2_3_scan.odb,))
$(eval $(call stage,3_1_global_place,$(RESULTS)/2_4_pdn.odb,))
$(eval $(call stage,3_2_scan_chains,$(RESULTS)/3_1_global_place.odb,))
$(eval $(call stage,3_3_repair,$(RESULTS)/3_2_scan_chains.odb,))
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
OWN_OPENROAD = openroad -no_init -exit -threads 3
QUIET = grep -v -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD' -e '^Features' -e 'license'

.PHONY: own-checks xprop xprop-rtl clock-gating power tm2-spacing clock-tree check-tests
own-checks: xprop clock-gating power tm2-spacing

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

clock-tree:
	@mkdir -p $(CHECKS)
	CHECK_INPUT=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) $(OWN_OPENROAD) scripts/clock_tree_check.tcl \
	  >$(CHECKS)/clock_tree.log 2>&1; status=$$?; $(QUIET) $(CHECKS)/clock_tree.log | tail -12; exit $$status

check-tests:
	@status=0; for test in tests/checks/*.sh; do $$test || status=1; done; exit $$status
