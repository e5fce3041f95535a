export CLAT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = clat
export PLATFORM = asap7

export NUM_CORES ?= 4

# design
export VERILOG_FILES ?= $(sort $(wildcard $(CLAT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(CLAT_ROOT)/constraints/clat.sdc
export CLAT_SDC = $(SDC_FILE)
export CLAT_MODE = flow

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# parasitic estimates, calibrated against an extracted routed run
export LAYER_PARASITICS_FILE = $(CLAT_ROOT)/flow/set_rc.tcl

# corners
# The macros ship one typical view, so both corners read it.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT is the base flavour, and repair may swap cells on failing paths to SLVT.
export ASAP7_USE_VT = LVT SLVT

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

# clock tree
# Repair waits for the SDC to be read again after the tree. Leaf clusters
# are held to 30 um and 16 sinks, so that no leaf net spans a slice.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_max_diameter 30 -sink_clustering_size 16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLAT_ROOT)/flow/cts_post.tcl
# Hold and slew margins for the difference between estimated and extracted
# wires. On run R3's database the extracted hold slack at the fast corner
# fell below the global-route estimate by 12.5 ps or more at 1% of the
# endpoints and by 17 ps at 0.1%, with the worst misses at a 5 ps margin
# (-11.7 ps fast, -13.5 ps slow at a scan input). The extracted slew at the
# pins that the stage left at 318 to 320 ps read up to 26% higher.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 25

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CLAT_ROOT)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(CLAT_ROOT)/flow/grt_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export GDS_ALLOW_EMPTY = fake.*

# finishing
export SKIP_REPORT_METRICS = 1
# The stock drop analysis of the final report is left out. It feeds the grid
# from its own points on the top straps under the flow's default activity,
# which is no load that the ports can produce, so its figures are not the
# block's. The sign-off analyses the drop from the bump sources under the
# power virus.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(CLAT_ROOT)/flow/final_pre.tcl
