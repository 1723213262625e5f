PATHS_LAYOUT ?= $(FLOW_BUILD)/final.def
PATHS_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
PATHS_BUILD ?= $(BUILD)/paths
PATH_COUNT := 5
# the worst slack must agree with sign-off's, which this session met within 1 ps on the base layout
PATHS_AGREE_NS := 0.002

# the ends of the search unit's one-cycle compare-and-select loop
PATHS_WATCH ?= u_search.lead_*/D u_search.found*/D

PATHS_SLOW := slow_1p08V_125C
PATHS_FAST := fast_1p32V_m40C
PATHS_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
PATHS_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: worst-paths worst-paths-bad

# $(call worst_paths,MODE,CORNER,SIDE[,SIGNOFF_DIR,REPORT_DIR]): one corner in each session
define worst_paths
	$(LAYOUT_ENV) LAYOUT=$(PATHS_LAYOUT) LIB_FILES="$(PATHS_LIBS_$(2))" SDC_FILES=constraints/$(DESIGN)_$(1).sdc \
		MODE=$(1) CORNER=$(2) SIDE=$(3) PATH_COUNT=$(PATH_COUNT) SIGNOFF_DIR=$(or $(4),$(PATHS_SIGNOFF)) \
		REPORT_DIR=$(or $(5),$(PATHS_BUILD)) AGREE_NS=$(PATHS_AGREE_NS) WATCH_PINS="$(PATHS_WATCH)" \
		nice $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit scripts/worst_paths.tcl > $(or $(5),$(PATHS_BUILD))/$(1).$(3).log 2>&1; \
		status=$$?; grep "^[0-9] \|^watched\|^  from\|^PASS\|^FAIL" $(or $(5),$(PATHS_BUILD))/$(1).$(3).log; \
		[ $$status -eq 0 ] && grep -q "^PASS" $(or $(5),$(PATHS_BUILD))/$(1).$(3).log
endef

worst-paths:
	mkdir -p $(PATHS_BUILD)
	@failed=0; \
	{ $(call worst_paths,func,$(PATHS_SLOW),max); } || failed=1; \
	{ $(call worst_paths,shift,$(PATHS_SLOW),max); } || failed=1; \
	{ $(call worst_paths,func,$(PATHS_FAST),min); } || failed=1; \
	{ $(call worst_paths,shift,$(PATHS_FAST),min); } || failed=1; \
	[ $$failed -eq 0 ]

# a sign-off setup figure far from this session's worst slack must fail
PATHS_FAR := $(PATHS_BUILD)/far
worst-paths-bad:
	mkdir -p $(PATHS_FAR)/signoff/parasitics
	ln -sf $(abspath $(PATHS_SIGNOFF))/parasitics/$(PATHS_SLOW).spef $(PATHS_FAR)/signoff/parasitics/
	sed -E 's/("setup_slack_func_$(PATHS_SLOW)_ns": )[-0-9.e]+/\19.999/' $(PATHS_SIGNOFF)/report.json \
		> $(PATHS_FAR)/signoff/report.json
	! { $(call worst_paths,func,$(PATHS_SLOW),max,$(PATHS_FAR)/signoff,$(PATHS_FAR)); }
	grep -q "^FAIL func setup" $(PATHS_FAR)/func.max.log
