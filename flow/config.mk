# DESIGN
export DESIGN_NAME = rdc_chip
export DESIGN_NICKNAME = rdc_chip
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS AND PADS
# The kit's views are read in place. Pad views are named here because the
# platform adds them only for its own pad flow.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                        $(IO_DIR)/gds/sg13g2_io.gds \
                        $(IO_DIR)/gds/bondpad_70x70.gds
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
# Sums of products and chains of adds become carry-save trees (Yosys's
# arith_tree pass). Placement repair then ends at +0.21 ns against +0.09 ns
# without (run r27 against r26), where the interpolator's Horner step 3, the
# chip's slowest path, reads +0.13 ns against +0.06 ns; synthesis reads 0.07%
# more area and the placed design 0.2% less. Booth multipliers (-booth) read
# -0.42 ns on that path at placement, and -0.56 ns with both passes.
export SYNTH_ARGS = -arith_tree
export ABC_CLOCK_PERIOD_IN_PS = 7300

# Flat met timing, and the constraints name flat instances as sign-off reads
# them.
export SYNTH_HIERARCHICAL = 0

# Without the pads here ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*

export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# Only the ORFS stages after synthesis read these. The project's floorplan
# removes ABC's buffers in the same way, and no stage buffers a port.
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
