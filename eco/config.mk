ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_DIR)/../flow/config.mk

# Timing repair keeps the pin order in every stage, since rebuilt logic cones
# would break the frozen netlist, which allows only buffers and sizes to change.
export SKIP_PIN_SWAP = 1

# Placement keeps the base's scan chains. Stitching them again by the new
# placement changes the scan inputs of every flop, which the frozen netlist
# does not allow.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export PRE_DETAIL_PLACE_TCL = $(ECO_DIR)/place_repair.tcl

# The column SRAMs' outputs reached 68.8 fF on sign-off's extraction against a
# limit of 64 fF while the estimates kept them below, so repair aims 20% lower.
export CAP_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ECO_DIR)/route_strip.tcl
