ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_DIR)/../flow/config.mk

# placement and clock tree: repair keeps the pin order, since rebuilt logic
# cones would break the frozen netlist, which allows only buffers and sizes
export SKIP_PIN_SWAP = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ECO_DIR)/route_strip.tcl
