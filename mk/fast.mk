# Speed grade csc_fast: the base's function with clk at 125 MHz, built
# again from synthesis on the base's outline, pins and floorplan rules. Its
# RTL is the base's patched copy, and its constraints are the base's with
# the grade's core period set ahead of them.
FAST := $(abspath $(BUILD))/csc_fast
FAST_BUILD := $(BUILD)/fast
FAST_SDC := $(FAST_BUILD)/func.sdc
FAST_SDC_FILES := constraints/csc_fast.sdc constraints/csc_func.sdc
# the routed design's repair keeps a margin for sign-off's wire capacitance
FAST_ROUTE_ECO := $(abspath tools/route_eco_fast.tcl)
# the base's outline; the tapeout database takes its spares from placement
# on, and the registers that capture each macro's read data stand beside its
# pins and are clocked no earlier than the macro
FAST_OUTLINE := $(abspath $(BUILD))/$(DESIGN)/2_floorplan.def
FAST_FLOW_VARS := CSC_OUTLINE_DEF=$(FAST_OUTLINE) CSC_SPARE_CLUSTERS=1 CSC_MACRO_CLOCK_LEAD=1 \
	CSC_CAPTURE_AT_PINS=1 LAYOUT_ROUTE_ECO=$(FAST_ROUTE_ECO)

.PHONY: fast-synth csc-fast-layout csc-fast-place csc-fast-cts csc-fast-grt fast-force
fast-force:

# the tools take one constraints file, so the two are joined
$(FAST_SDC): fast-force
	@mkdir -p $(@D)
	@cat $(FAST_SDC_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "csc_fast: constraints changed"; fi

# the metal fragment is read after this one, so its copy is named by path
fast-synth: $(BUILD)/metal/src/done $(FAST_SDC) $(FAST_OUTLINE)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FAST_BUILD) RTL_FILES="$(METAL_RTL)" SYNTH_SDC=$(FAST_SDC)

FAST_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(FAST) FLOW_NETLIST=$(FAST_BUILD)/synth.v \
	FLOW_SDC=$(FAST_SDC) $(FAST_FLOW_VARS)

csc-fast-place: fast-synth
	$(FAST_FLOW) place
csc-fast-cts: fast-synth
	$(FAST_FLOW) cts
csc-fast-grt: fast-synth
	$(FAST_FLOW) grt
csc-fast-layout: fast-synth
	$(FAST_FLOW) layout
	cp $(FAST_BUILD)/synth.v $(FAST)/synth.v

# the router draws no pictures, so the open tool does
.PHONY: csc-fast-picture
csc-fast-picture:
	@test -f $(FAST)/final.def || { echo "csc_fast: no layout, run make csc-fast-layout"; exit 1; }
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FAST)/final.def PICTURE=runs/csc_fast.png \
		openroad -exit flow/route_picture.tcl
	convert runs/csc_fast.png -colors 64 PNG8:runs/csc_fast.png

# The testbench derives hclk from the core period, so every sign-off run of
# the grade has hclk at 11.5 ns. A copy of the bench with that one
# line holding hclk at 12.5 ns runs the grade's own clocks. The copy must
# change exactly that line, and a copy whose ID register reads wrong must
# fail its register run.
FAST_RATIO := $(BUILD)/fast/ratio
FAST_RATIO_RUNS := workload standby registers reset_core reset_ahb reset_both bus_wait errors backpressure \
	peaks tracks bins parallel_lane seed_change rounding_edge
FAST_RATIO_LINE := hclk_period_ns = 12.5 \* period_ns / 8.695;

# $(call ratio_bench,FOLDER,RTL_SED,RUNS)
define ratio_bench
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(BUILD)/metal/src/rtl $(BUILD)/metal/src/tb $(BUILD)/metal/src/tests $(1)/
	grep -c "$(FAST_RATIO_LINE)" $(1)/tb/csc_tb.sv | grep -qx 1 || { echo "ratio bench: hclk line not found once"; exit 1; }
	sed -i 's|$(FAST_RATIO_LINE)|hclk_period_ns = 12.5;|' $(1)/tb/csc_tb.sv
	$(if $(2),sed -i -f $(2) $(1)/rtl/csc_regs.sv)
	verilator --binary --timing --timescale 1ns/1ps -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		-Wno-SPECIFYIGN -DFUNCTIONAL --top-module csc_tb -Mdir $(1)/obj -o csc_tb \
		$(addprefix $(1)/tb/,csc_tb_pkg.sv csc_tb_ahb.sv csc_tb_source.sv csc_tb_syn.sv csc_tb_dop.sv csc_tb.sv) \
		$(patsubst rtl/%,$(1)/rtl/%,$(SOURCE_RTL)) $(SIM_MODELS) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
	failed=""; \
	for run in $(3); do \
		$(1)/obj/csc_tb +test=$$run +cases=$(1)/tests/cases +period_ns=8.0 > $(1)/$$run.log 2>&1; \
		status=$$?; \
		echo "$$run: $$(grep -m1 'hclk' $(1)/$$run.log), $$(grep -m1 '^BENCH' $(1)/$$run.log)"; \
		{ [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1)/$$run.log \
			&& ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(1)/$$run.log; } || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "ratio bench failed:$$failed"; exit 1; }
endef

.PHONY: fast-ratio-bench fast-ratio-bench-bad
FAST_RATIO_FOLDER ?= $(FAST_RATIO)/runs
FAST_RATIO_SED ?=
fast-ratio-bench: $(BUILD)/metal/src/done
	$(call ratio_bench,$(FAST_RATIO_FOLDER),$(FAST_RATIO_SED),$(FAST_RATIO_RUNS))

fast-ratio-bench-bad: $(BUILD)/metal/src/done
	mkdir -p $(FAST_RATIO)
	! $(MAKE) --no-print-directory fast-ratio-bench FAST_RATIO_FOLDER=$(FAST_RATIO)/wrong_id \
		FAST_RATIO_SED=tests/cases/fast_ratio_wrong_id.sed FAST_RATIO_RUNS=registers > $(FAST_RATIO)/wrong_id.log 2>&1
	grep "ratio bench failed: registers" $(FAST_RATIO)/wrong_id.log
