BUILD ?= build
DESIGN ?= csc

.PHONY: all
all: place

-include tools/tools.mk
# the flow's settings first, since other fragments name its build folders in prerequisites
FLOW_FRAGMENTS := mk/synth.mk mk/flow.mk
include $(FLOW_FRAGMENTS)
include $(filter-out $(FLOW_FRAGMENTS),$(sort $(wildcard mk/*.mk)))
