# Own checks of the speed grade: its own synthesis, chains, floorplan and
# placement, the patched copy and its bench, and the grade's constraints
FAST_PARASITICS ?= $(BUILD)/signoff/csc_fast/parasitics

# The bench runs at the grade's period, so the power figures are at 125 MHz.
FAST_BENCH_PLUSARGS = +cases=$(METAL_SRC)/tests/cases +period_ns=8.0

# The checks that read the placed design ask for it through the layout's
# rules, so they are given the layout's netlist, constraints and settings:
# with others the rules would lay the grade out again from the floorplan.
FAST_CHECKS = $(FAST_FLOW) CHECK_BUILD=$(BUILD)/checks_csc_fast \
	CHECK_PARASITICS=$(FAST_PARASITICS) EAST_PINS=signoff/csc_east_pins.txt \
	RTL_FILES="$(METAL_RTL)" XPROP_NETLIST=$(FAST_BUILD)/synth.v BENCH_DIR=$(METAL_SRC)/tb \
	BENCH_FILES="$(patsubst tb/%,$(METAL_SRC)/tb/%,$(BENCH_FILES))" BENCH_PLUSARGS="$(FAST_BENCH_PLUSARGS)" \
	LAYOUT_ENV='LEF_FILES="$(LEF_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FAST_SDC)' \
	UTIL_STAGES="--stage floorplan $(FAST)/2_floorplan.def --stage placed $(FAST)/3_place.def \
		--stage final $(FAST)/final.def"

# the final netlist against the patched copy with scan, as the base's placed
# netlist is proved; with the gate in front of the rx_tready flop swapped it
# must fail
FAST_HINTS = $(FAST_BUILD)/synth/hints

.PHONY: csc-fast-own-checks csc-fast-equivalence

# the layout is built first (make csc-fast-layout)
csc-fast-own-checks: $(FAST_SDC)
	@test -f $(FAST)/final.gds || { echo "csc_fast: no layout, run make csc-fast-layout"; exit 1; }
	$(call run_checks,csc_fast,$(FAST_CHECKS))

csc-fast-equivalence: RTL_FILES = $(METAL_RTL)
csc-fast-equivalence:
	@test -f $(FAST)/final.v || { echo "csc_fast: no layout, run make csc-fast-layout"; exit 1; }
	$(call prove_equal,$(FAST_BUILD)/equivalence_final,$(FAST)/final.v,$(FAST_HINTS),$(LANES),scan)
	mkdir -p $(FAST_BUILD)/cases
	tclsh tests/cases/equivalence_swapped_gate.tcl < $(FAST)/final.v > $(FAST_BUILD)/cases/swapped_gate.v
	$(call prove_equal,$(FAST_BUILD)/equivalence_final_bad,$(FAST_BUILD)/cases/swapped_gate.v,$(FAST_HINTS),$(LANES),scan,different)
