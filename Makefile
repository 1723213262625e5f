BUILD ?= build
DESIGN ?= csc

.PHONY: all
all: place

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
