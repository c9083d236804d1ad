# dmu layout settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/flow.mk

export DESIGN_NAME = dmu
export DESIGN_NICKNAME = dmu
export PLATFORM = ihp-sg13g2
export OPENROAD_EXE = $(LAYOUT_EXE)
export NUM_CORES = $(LAYOUT_THREADS)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/dmu.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dmu_func.sdc
export DMU_SDC = $(SDC_FILE)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export LOAD_ADDITIONAL_FILES = 0

# Corners
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The outline, macros, keep-out and pins come from floorplan.tcl, which replaces this first outline.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.769
export CORE_MARGIN = 15.12
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export DONT_BUFFER_PORTS = 0

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_HOOKS)/post_global_place.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Liberty's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Bound the skew within clk, because the tree builder otherwise spends skew on slack (718 ps in a trial without a bound).
export CTS_MAX_SKEW = 0.45
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Timing repair
# Hold into the SRAMs needs this margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Routing and fill
# Decap cells break rule M1.b, so fill uses fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export SKIP_REPORT_METRICS = 0
