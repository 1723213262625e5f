CHECK_BUILD := $(BUILD)/checks
PYTHON ?= python3

# stage databases, their DEF and netlist; the checks read the final stage
CHECK_STAGE ?= final
stage_placed := 3_place.odb 3_place.def placed.v
stage_cts := 4_cts.odb 4_cts.def
stage_final := 6_final.odb final.def final.v
CHECK_LAYOUT ?= $(FLOW_BUILD)/$(word 1,$(stage_$(CHECK_STAGE)))
CHECK_DEF ?= $(FLOW_BUILD)/$(word 2,$(stage_$(CHECK_STAGE)))
CHECK_NETLIST ?= $(FLOW_BUILD)/$(word 3,$(stage_$(CHECK_STAGE)))
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
STAGE_CHECKS = $(CHECK_BUILD)/$(CHECK_STAGE)
# copies of a stage's netlist or DEF with tied spare flops, or with a spare misused
SPARE_CASES = $(PYTHON) -B tests/cases/spare_flops.py

# limits of the specification
GATED_FLOPS_MIN_PERCENT := 90
STANDBY_MAX_PERCENT := 15
INSERTION_MAX_NS := 2.7
SKEW_MAX_NS := 0.6
# the kit's fanout limit, so a built tree leaves the clock port with a few root buffers
CLOCK_ROOT_FANOUT := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
TYPICAL_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
LAYOUT_ENV = LEF_FILES="$(LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(DESIGN)_func.sdc

# gate-level models for the two-state simulator: logic cells from the Liberty
# functions, the clock gates from the project, the SRAMs from the kit
GATE_MODELS := $(CHECK_BUILD)/cells.v tests/gate/clock_gate_cells.v \
	$(SRAM_MACROS:%=$(KIT_REF)/sg13g2_sram/verilog/%.v) $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_SIM = verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --timescale 1ns/1ps
GATE_RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: own-checks ci-own-checks check-force \
	check-scan check-scan-bad check-xprop check-xprop-final check-xprop-bad \
	check-standby check-standby-bad check-gating check-gating-bad check-clock check-clock-bad \
	check-util check-util-bad check-pins check-pins-bad east-pins-record

check-force:

$(CHECK_BUILD):
	mkdir -p $@

$(CHECK_BUILD)/cells.v: $(firstword $(TYPICAL_LIBS)) | $(CHECK_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@.new"
	mv $@.new $@

# a stage netlist copied only when its content changes, so the simulator builds stay
$(CHECK_BUILD)/%/netlist.v: check-force
	@mkdir -p $(@D)
	@test -f $(CHECK_NETLIST) || { echo "checks: no netlist $(CHECK_NETLIST)"; exit 1; }
	@cmp -s $(CHECK_NETLIST) $@ || cp $(CHECK_NETLIST) $@

# scan shift through every chain

$(CHECK_BUILD)/%/scan/scan: tests/gate/csc_scan_tb.sv $(GATE_MODELS) $(CHECK_BUILD)/%/netlist.v
	nice $(GATE_SIM) --top-module csc_scan_tb -Mdir $(@D) -o scan $^ > $(@D).build.log 2>&1 \
		|| { tail -20 $(@D).build.log; exit 1; }

SCAN_TRACE = $(PYTHON) -B scripts/check_scan.py $(TYPICAL_LIBS:%=--liberty %)

# $(call scan_shift,CHAIN_LIST,OUT): the chains traced against their list, then shifted
define scan_shift
	rm -f $(2).args; \
		$(SCAN_TRACE) --netlist $(STAGE_CHECKS)/netlist.v --chains $(1) --plusargs $(2).args > $(2).log; \
		status=$$?; cat $(2).log; \
		$(STAGE_CHECKS)/scan/scan $$(cat $(2).args) $(GATE_RUN_ARGS) > $(2).run.log 2>&1; \
		grep -v "^- " $(2).run.log; \
		[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(2).run.log | tail -1)" = "SCAN PASS" ]
endef

check-scan: $(STAGE_CHECKS)/netlist.v $(STAGE_CHECKS)/scan/scan
	$(call scan_shift,$(CHECK_CHAINS),$(STAGE_CHECKS)/scan_chains)

# A chain list one flop short must fail in the list and in the shift. Tied
# spare flops must trace, and a spare cut into a chain must fail.
check-scan-bad: $(STAGE_CHECKS)/netlist.v $(STAGE_CHECKS)/scan/scan
	sed -f tests/cases/scan_short_chain.sed $(CHECK_CHAINS) > $(STAGE_CHECKS)/scan_short_chain.txt
	! { $(call scan_shift,$(STAGE_CHECKS)/scan_short_chain.txt,$(STAGE_CHECKS)/scan_short_chain); }
	grep -q "^FAIL chain 3" $(STAGE_CHECKS)/scan_short_chain.log
	grep -q "^SCAN FAIL" $(STAGE_CHECKS)/scan_short_chain.run.log
	$(SPARE_CASES) --netlist $< $(STAGE_CHECKS)/spare_tied.v
	$(SCAN_TRACE) --netlist $(STAGE_CHECKS)/spare_tied.v --chains $(CHECK_CHAINS) \
		--plusargs $(STAGE_CHECKS)/scan_spare_tied.args > $(STAGE_CHECKS)/scan_spare_tied.log \
		|| { cat $(STAGE_CHECKS)/scan_spare_tied.log; exit 1; }
	tail -2 $(STAGE_CHECKS)/scan_spare_tied.log
	$(SPARE_CASES) --fault chain --netlist $< $(STAGE_CHECKS)/spare_chain.v
	! $(SCAN_TRACE) --netlist $(STAGE_CHECKS)/spare_chain.v --chains $(CHECK_CHAINS) \
		--plusargs $(STAGE_CHECKS)/scan_spare_chain.args > $(STAGE_CHECKS)/scan_spare_chain.log
	grep "^FAIL spare flops" $(STAGE_CHECKS)/scan_spare_chain.log
	grep -q "^FAIL chain" $(STAGE_CHECKS)/scan_spare_chain.log

# four-state run with no unknown control output after reset

XPROP_NETLIST ?= $(SYNTH_DIR)/synth.v

# $(call xprop,DESIGN_FILES,LOG)
define xprop
	$(call four_state_run,csc_xprop_tb,$(SIM_MODELS) $(1) tests/gate/csc_xprop_tb.sv,$(2)); \
		status=$$?; tail -3 $(2); \
		[ $$status -eq 0 ] && grep -q "^XPROP PASS" $(2)
endef

check-xprop: | $(CHECK_BUILD) $(SOURCE_DONE)
	$(call xprop,$(RTL_FILES),$(CHECK_BUILD)/xprop_rtl.log)
	$(call xprop,$(XPROP_NETLIST),$(CHECK_BUILD)/xprop_synth.log)

check-xprop-final: $(STAGE_CHECKS)/netlist.v
	$(call xprop,$<,$(STAGE_CHECKS)/xprop.log)

# a valid flag left without reset must show as unknown
check-xprop-bad: | $(CHECK_BUILD) $(SOURCE_DONE)
	sed -f tests/cases/xprop_valid_unreset.sed $(filter %/csc_ramp.sv,$(RTL_FILES)) > $(CHECK_BUILD)/csc_ramp_unreset.sv
	! cmp -s $(filter %/csc_ramp.sv,$(RTL_FILES)) $(CHECK_BUILD)/csc_ramp_unreset.sv
	! { $(call xprop,$(filter-out %/csc_ramp.sv,$(RTL_FILES)) $(CHECK_BUILD)/csc_ramp_unreset.sv,$(CHECK_BUILD)/xprop_bad.log); }
	grep -q "XPROP FAIL" $(CHECK_BUILD)/xprop_bad.log

# standby power against full load, from the bench's own runs on the netlist

BENCH_DIR ?= $(BUILD)/metal/src/tb
# plusargs that every run of the bench on the netlist gets
BENCH_PLUSARGS ?= +cases=$(BUILD)/metal/src/tests/cases
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# the bench files are those of the patched copy
$(BENCH_FILES): | $(SOURCE_DONE)

$(CHECK_BUILD)/%/power/power: $(BENCH_FILES) tests/gate/csc_power_top.sv $(GATE_MODELS) $(CHECK_BUILD)/%/netlist.v | $(SOURCE_DONE)
	nice $(GATE_SIM) --trace-saif --trace-underscore -I$(BENCH_DIR) --top-module csc_power_top \
		-Mdir $(@D) -o power $^ > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# the activity of a run is kept for the bad case and for a look at it
.PRECIOUS: $(STAGE_CHECKS)/power/%.saif

# Power counts from a time that the run prints to its end: full load from the
# first strobe of the workload, standby from the end of the clear pass. The
# activity before that time comes from a second run cut short there.
POWER_START_workload := active_start_ns
POWER_START_standby := standby_start_ns

$(STAGE_CHECKS)/power/%.saif: $(STAGE_CHECKS)/power/power scripts/saif_window.py
	$< +test=$* $(BENCH_PLUSARGS) +activity=$(basename $@).whole.saif $(GATE_RUN_ARGS) > $(basename $@).log 2>&1
	grep -h "^FIGURE\|^BENCH" $(basename $@).log
	grep -qx "BENCH PASS" $(basename $@).log
	start=$$(awk '$$1 == "FIGURE" && $$2 == "$(POWER_START_$*)" { print $$3 }' $(basename $@).log); \
		[ -n "$$start" ] || { echo "checks: the $* run printed no FIGURE $(POWER_START_$*)"; exit 1; }; \
		$< +test=$* $(BENCH_PLUSARGS) +activity=$(basename $@).head.saif +activity_until_ns=$$start $(GATE_RUN_ARGS) \
		> $(basename $@).head.log 2>&1
	$(PYTHON) -B scripts/saif_window.py --whole $(basename $@).whole.saif --head $(basename $@).head.saif --out $@
	rm $(basename $@).whole.saif $(basename $@).head.saif

# $(call power_report,SAIF,REPORT)
define power_report
	$(LAYOUT_ENV) LAYOUT=$(CHECK_LAYOUT) LIB_FILES="$(TYPICAL_LIBS)" SAIF=$(1) \
		SAIF_SCOPE=csc_power_top/bench/dut REPORT=$(2) \
		nice $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit scripts/power_report.tcl > $(2).log 2>&1 \
		|| { tail -20 $(2).log; exit 1; }
endef

$(STAGE_CHECKS)/power/%.json: $(STAGE_CHECKS)/power/%.saif scripts/power_report.tcl
	$(call power_report,$<,$@)

check-standby: $(STAGE_CHECKS)/power/workload.json $(STAGE_CHECKS)/power/standby.json
	$(PYTHON) -B scripts/check_standby.py --full $< --standby $(word 2,$^) --max-percent $(STANDBY_MAX_PERCENT)

# ten times the standby activity must fail, and so must a window of no length
check-standby-bad: $(STAGE_CHECKS)/power/workload.json $(STAGE_CHECKS)/power/standby.saif
	! $(PYTHON) -B scripts/saif_window.py --whole $(word 2,$^) --head $(word 2,$^) \
		--out $(STAGE_CHECKS)/power/standby_empty.saif > $(STAGE_CHECKS)/power/standby_empty.txt
	grep -q "^FAIL activity window" $(STAGE_CHECKS)/power/standby_empty.txt
	sed -f tests/cases/standby_busy.sed $(word 2,$^) > $(STAGE_CHECKS)/power/standby_busy.saif
	$(call power_report,$(STAGE_CHECKS)/power/standby_busy.saif,$(STAGE_CHECKS)/power/standby_busy.json)
	! $(PYTHON) -B scripts/check_standby.py --full $< --standby $(STAGE_CHECKS)/power/standby_busy.json \
		--max-percent $(STANDBY_MAX_PERCENT) > $(STAGE_CHECKS)/power/standby_busy.txt
	cat $(STAGE_CHECKS)/power/standby_busy.txt
	grep -q "^FAIL standby power" $(STAGE_CHECKS)/power/standby_busy.txt

# flops behind clock gates

GATING_CHECK = $(PYTHON) -B scripts/check_gating.py --min-percent $(GATED_FLOPS_MIN_PERCENT) $(TYPICAL_LIBS:%=--liberty %)

check-gating: $(STAGE_CHECKS)/netlist.v
	$(GATING_CHECK) --netlist $<

# Tied spare flops must pass as ungated flops. A spare on a clock leaf and a
# register whose clock pin is tied must fail.
check-gating-bad: $(STAGE_CHECKS)/netlist.v
	! $(GATING_CHECK) --netlist tests/cases/gating_ungated.v > $(CHECK_BUILD)/gating_bad.log
	grep "^FAIL gated flops" $(CHECK_BUILD)/gating_bad.log
	$(SPARE_CASES) --netlist $< $(STAGE_CHECKS)/spare_tied.v
	$(GATING_CHECK) --netlist $(STAGE_CHECKS)/spare_tied.v
	$(SPARE_CASES) --fault clock --netlist $< $(STAGE_CHECKS)/spare_clock.v
	! $(GATING_CHECK) --netlist $(STAGE_CHECKS)/spare_clock.v > $(STAGE_CHECKS)/gating_spare_clock.log
	grep "^FAIL spare flops" $(STAGE_CHECKS)/gating_spare_clock.log
	$(SPARE_CASES) --fault tied-clock --netlist $< $(STAGE_CHECKS)/register_tied_clock.v
	! $(GATING_CHECK) --netlist $(STAGE_CHECKS)/register_tied_clock.v > $(STAGE_CHECKS)/gating_tied_clock.log
	grep "^FAIL clock paths: .* (tied by " $(STAGE_CHECKS)/gating_tied_clock.log

# insertion delay and skew of the core clock at the slow corner, on the
# parasitics that sign-off extracted from the same layout
CHECK_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
CLOCK_CORNER := slow_1p08V_125C
# the flow's standard-cell view, which sign-off also reads
CLOCK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CLOCK_CORNER).lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(CLOCK_CORNER).lib)

# $(call clock_tree,EDIT,LOG[,PARASITICS[,NETLIST_EDIT]]): NETLIST_EDIT is
# sourced before the parasitics are read, EDIT after
define clock_tree
	$(LAYOUT_ENV) LAYOUT=$(CHECK_LAYOUT) LIB_FILES="$(CLOCK_LIBS)" CLOCK_EDIT=$(1) CLOCK_NETLIST_EDIT=$(4) CLOCK_NAME=clk \
		PARASITICS=$(or $(3),$(CHECK_PARASITICS))/$(CLOCK_CORNER).spef \
		MAX_ROOT_PINS=$(CLOCK_ROOT_FANOUT) MAX_INSERTION_NS=$(INSERTION_MAX_NS) MAX_SKEW_NS=$(SKEW_MAX_NS) \
		nice $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit scripts/check_clock.tcl > $(2) 2>&1; \
		status=$$?; grep "^PASS\|^FAIL\|^parasitics\|^sinks\|^earliest\|^latest\|^spares\|^unloaded" $(2); \
		[ $$status -eq 0 ] && [ $$(grep -c "^PASS" $(2)) -eq 2 ]
endef

check-clock: | $(CHECK_BUILD)
	mkdir -p $(STAGE_CHECKS)
	$(call clock_tree,,$(STAGE_CHECKS)/clock.log)

# One register four delay cells late must fail on skew, and a layout without
# its parasitics must fail to run, as must one where a spare's output drives
# a load without parasitics (an unused spare's open output may go without).
# Six tied spare flops added must pass, counted with the layout's own spares
# and left out. A spare on a clock leaf
# and a register with its clock tied must fail.
check-clock-bad: | $(CHECK_BUILD)
	mkdir -p $(STAGE_CHECKS)
	! { $(call clock_tree,tests/cases/clock_slow_leaf.tcl,$(STAGE_CHECKS)/clock_bad.log); }
	grep -q "^FAIL skew" $(STAGE_CHECKS)/clock_bad.log
	! { $(call clock_tree,,$(STAGE_CHECKS)/clock_no_parasitics.log,$(STAGE_CHECKS)/no_parasitics); }
	grep -q "^FAIL inputs: no parasitics" $(STAGE_CHECKS)/clock_no_parasitics.log
	! { $(call clock_tree,,$(STAGE_CHECKS)/clock_spare_loaded.log,,tests/cases/clock_spare_loaded.tcl); }
	grep -q "^FAIL inputs: no parasitics for the net of spare_99_inv_1/Y" $(STAGE_CHECKS)/clock_spare_loaded.log
	$(call clock_tree,,$(STAGE_CHECKS)/clock_base.log)
	$(call clock_tree,tests/cases/clock_spares.tcl,$(STAGE_CHECKS)/clock_spares.log)
	base=$$(sed -n 's/^spares \([0-9]*\) .*/\1/p' $(STAGE_CHECKS)/clock_base.log); \
		[ -n "$$base" ] && grep -q "^spares $$(( base + 6 )) " $(STAGE_CHECKS)/clock_spares.log
	! { $(call clock_tree,tests/cases/clock_spare_on_leaf.tcl,$(STAGE_CHECKS)/clock_spare_on_leaf.log); }
	grep -q "^FAIL spare flops" $(STAGE_CHECKS)/clock_spare_on_leaf.log
	! { $(call clock_tree,tests/cases/clock_tied_register.tcl,$(STAGE_CHECKS)/clock_tied_register.log); }
	grep -q "^FAIL clock pins" $(STAGE_CHECKS)/clock_tied_register.log

# utilization at the floorplan, and as placed and finished

UTIL_STAGES = --stage floorplan $(FLOW_BUILD)/2_floorplan.def --stage placed $(FLOW_BUILD)/3_place.def \
	$(if $(filter placed,$(CHECK_STAGE)),,--stage $(CHECK_STAGE) $(CHECK_DEF))
# a revision may hold the layout to its own targets
UTIL_OPTIONS ?=
PIN_OPTIONS ?=
UTIL_CHECK = $(PYTHON) -B scripts/check_util.py --config flow/config.mk $(LEF_FILES:%=--lef %) $(UTIL_OPTIONS)

check-util:
	$(UTIL_CHECK) $(UTIL_STAGES)

# a floorplan that lost its macros must fail
check-util-bad: | $(CHECK_BUILD)
	sed -f tests/cases/util_no_macros.sed $(FLOW_BUILD)/2_floorplan.def > $(CHECK_BUILD)/util_no_macros.def
	! $(UTIL_CHECK) --stage floorplan $(CHECK_BUILD)/util_no_macros.def > $(CHECK_BUILD)/util_bad.log
	grep "^FAIL utilization floorplan" $(CHECK_BUILD)/util_bad.log

# pin sides and layers, and the east pin order handed to the neighbour

EAST_PINS := signoff/$(DESIGN)_east_pins.txt
PIN_CHECK = $(PYTHON) -B scripts/check_pins.py --def $(CHECK_DEF) --config flow/config.mk \
	--committed $(EAST_PINS) $(LEF_FILES:%=--lef %) $(PIN_OPTIONS)

check-pins:
	$(PIN_CHECK) --east-pins $(FLOW_BUILD)/east_pins.txt

# two east pins swapped must fail against the committed record
check-pins-bad: | $(CHECK_BUILD)
	sed -f tests/cases/east_pins_swapped.sed $(FLOW_BUILD)/east_pins.txt > $(CHECK_BUILD)/east_pins_swapped.txt
	! $(PIN_CHECK) --east-pins $(CHECK_BUILD)/east_pins_swapped.txt > $(CHECK_BUILD)/pins_bad.log
	grep "^FAIL east pin record" $(CHECK_BUILD)/pins_bad.log

east-pins-record:
	{ echo "# generated: the floorplan step (flow/pins.tcl) writes this record, and make east-pins-record copies it here"; \
		cat $(FLOW_BUILD)/east_pins.txt; } > $(EAST_PINS)

# every check on the final stage, each run even when one before it failed; the
# bad cases of standby power and the clock tree need a tree, so they run here
OWN_CHECKS := check-scan check-xprop check-xprop-final check-standby check-standby-bad check-gating \
	check-clock check-clock-bad check-util check-pins

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

# $(call run_checks,NAME,COMMAND): every own check of a revision and the bad
# cases beside them, each run even when one before it failed
REVISION_BAD_CASES := check-scan-bad check-gating-bad check-util-bad check-pins-bad
define run_checks
@failed=""; \
for check in $(OWN_CHECKS) $(REVISION_BAD_CASES); do \
	echo "== $$check $(1)"; \
	$(2) $$check || failed="$$failed $$check"; \
done; \
[ -z "$$failed" ] || { echo "$(1) own checks failed:$$failed"; exit 1; }
endef

# the checks that the placed design allows, each beside its bad case
CI_CHECKS := check-scan check-scan-bad check-xprop check-xprop-bad check-gating check-gating-bad \
	check-util check-util-bad check-pins check-pins-bad

ci-own-checks:
	@failed=""; \
	for check in $(CI_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory CHECK_STAGE=placed $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }
