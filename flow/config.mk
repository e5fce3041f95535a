CLAT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = clat
export PLATFORM = asap7

export NUM_CORES ?= 4

# design
export VERILOG_FILES ?= $(sort $(wildcard $(CLAT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(CLAT_ROOT)/constraints/clat.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
# The macros ship one typical view, so both corners read it.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ASAP7_USE_VT = LVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CLAT_ROOT)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Below four registers a gate costs more area than the enable logic it saves.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_REGISTERS = 4

# floorplan
# ORFS initializes from the utilization first, and floorplan.tcl then sets
# the outline with scan flops.
export FOOTPRINT_TCL = $(CLAT_ROOT)/flow/floorplan.tcl
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(CLAT_ROOT)/flow/scan_replace.tcl
export PDN_TCL = $(CLAT_ROOT)/flow/pdn.tcl

# placement
# Logic gathers at 70% around the spine, while the slice channels are held
# near 60% by the floorplan.
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(CLAT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CLAT_ROOT)/flow/post_place.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export GDS_ALLOW_EMPTY = fake.*
