PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# DESIGN
export DESIGN_NAME = jihlava_nfc
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/jihlava_nfc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SDC_FILE is unset after synthesis, so the hooks read the constraints by this name.
export FUNC_SDC_FILE = $(SDC_FILE)

# Up to the clock tree the scan enable is left free, which has no effect on
# placement, since its setup paths are false and hold is not repaired there.
# From the tree on, every session holds it as sign-off does and repairs the
# shift mode in a session of its own.
export SCAN_ENABLE_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export NUM_CORES = 8
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# CORNERS
# Synthesis maps at the slow corner. Placement and the tree load both corners.
# Timing is repaired with one corner loaded (flow/repair.tcl).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first threshold voltage gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the coarse ABC pass leave deep carry
# chains at 1 GHz, so adders are left to the ABC speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ABC_AREA = 0

# FLOORPLAN
# The die, the macros and the pin regions are set by floorplan.py, which the
# Makefile runs after this first step. The outline here only has to hold the
# netlist while the scan flops are swapped in.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/post_macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08      # the macro keep-out of floorplan.py
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/hooks/post_pdn.tcl

# Placement and clock tree settings stand in files of their own, so that a
# change there reruns the flow from that stage, not from synthesis.
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/hooks/pre_final_report.tcl
