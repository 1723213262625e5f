FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
CSC_BUILD ?= $(PROJECT_DIR)/build/csc

export DESIGN_NAME = csc
export DESIGN_NICKNAME = csc
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(CSC_BUILD)/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/csc_func.sdc
export CSC_SDC_FILE = $(SDC_FILE)
export CSC_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/csc_shift.sdc

# sram views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# floorplan
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export CSC_FREE_AREA_RATIO = 2.0
export CSC_ASPECT_RATIO = 1.5
export CSC_CORE_MARGIN = 10
export CSC_EAST_STRIP_SHARE = 0.09
export CSC_EAST_CLEARANCE = 20
export CSC_MIN_CHANNEL = 60
export CSC_MACRO_HALO = 4
# nwell spacing of the kit (NW.b1), the least gap between two facing banks
export CSC_BANK_SPACING = 1.8
export MACRO_PLACE_HALO = $(CSC_MACRO_HALO) $(CSC_MACRO_HALO)
# the sensing filter's share of the cell area sets the west strip
export CSC_WEST_SHARE = 0.27
export CSC_CHANNEL_DENSITY = 35
export CSC_MOUTH_DENSITY = 25
export CSC_PIN_FILE = $(CSC_BUILD)/east_pins.txt
# the die of the RTL freeze, width and height in um, 1.5:1 with the free area
# twice that netlist's cell area
export CSC_DIE_SIZE = 2026.080 1349.460
# a speed grade's floorplan DEF of the base, whose outline it keeps
export CSC_OUTLINE_DEF ?=

# placement
# a tapeout database built from synthesis takes its spare clusters before
# global placement
export CSC_SPARE_CLUSTERS ?= 0
ifeq ($(CSC_SPARE_CLUSTERS),1)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spare_cells.tcl
endif
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export CSC_SCAN_CHAINS = 8
export CSC_CHAIN_FILE = $(CSC_BUILD)/scan_chains.txt
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/open_channels.tcl
# the registers that capture a macro's read data move beside its pins
export CSC_CAPTURE_AT_PINS ?= 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lane_channels.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_root.tcl
export CTS_CLUSTER_SIZE = 8
# the layout program's own options for the tree come in CSC_CTS_OPTIONS, and
# CTS_ARGS then replaces the cluster size, so it is given again
ifneq ($(CSC_CTS_OPTIONS),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CSC_CTS_OPTIONS)
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# clocks each macro one buffer ahead of its leaf, where its read takes most
# of the period
export CSC_MACRO_CLOCK_LEAD ?= 0
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_guard.tcl
# the last violations are repaired on the routed design by the layout
# program's own script, which comes in CSC_ROUTE_ECO
ifneq ($(CSC_ROUTE_ECO),)
export POST_DETAIL_ROUTE_TCL = $(CSC_ROUTE_ECO)
endif

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
