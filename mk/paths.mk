PATHS_LAYOUT ?= $(FLOW_BUILD)/final.def
PATHS_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
PATHS_BUILD ?= $(BUILD)/paths
PATH_COUNT := 5
# the worst slack must agree with sign-off's, which this session met within 1 ps on the base layout
PATHS_AGREE_NS := 0.002

PATHS_SLOW := slow_1p08V_125C
PATHS_FAST := fast_1p32V_m40C
PATHS_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
PATHS_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: worst-paths

# $(call worst_paths,MODE,CORNER,SIDE): one corner in each session
define worst_paths
	$(LAYOUT_ENV) LAYOUT=$(PATHS_LAYOUT) LIB_FILES="$(PATHS_LIBS_$(2))" SDC_FILES=constraints/$(DESIGN)_$(1).sdc \
		MODE=$(1) CORNER=$(2) SIDE=$(3) PATH_COUNT=$(PATH_COUNT) SIGNOFF_DIR=$(PATHS_SIGNOFF) \
		REPORT_DIR=$(PATHS_BUILD) AGREE_NS=$(PATHS_AGREE_NS) \
		nice $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit scripts/worst_paths.tcl > $(PATHS_BUILD)/$(1).$(3).log 2>&1; \
		status=$$?; grep "^[0-9] \|^  from\|^PASS\|^FAIL" $(PATHS_BUILD)/$(1).$(3).log; \
		[ $$status -eq 0 ] && grep -q "^PASS" $(PATHS_BUILD)/$(1).$(3).log
endef

worst-paths:
	mkdir -p $(PATHS_BUILD)
	@failed=0; \
	{ $(call worst_paths,func,$(PATHS_SLOW),max); } || failed=1; \
	{ $(call worst_paths,shift,$(PATHS_SLOW),max); } || failed=1; \
	{ $(call worst_paths,func,$(PATHS_FAST),min); } || failed=1; \
	{ $(call worst_paths,shift,$(PATHS_FAST),min); } || failed=1; \
	[ $$failed -eq 0 ]
