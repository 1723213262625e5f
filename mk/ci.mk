CI_OUT := $(BUILD)/ci
GATE_LOG := $(CI_OUT)/gate
PLACED_DEF = $(FLOW_BUILD)/3_place.def

.PHONY: ci-function ci-place ci-equivalence ci-early flow-gate flow-gate-bad \
	ci-fast-function ci-fast-place ci-fast-equivalence ci-fast-early ci-fast-floorplan

# mutants from the first passing bench on, coverage since the RTL freeze, on
# the patched copy that holds the function
ci-function: metal-src faults-bench
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-place: synth place flow-gate

ci-equivalence: PLACED_NETLIST = $(FLOW_BUILD)/placed.v
ci-equivalence: equivalence-placed

ci-early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(CI_OUT)/early

flow-gate: $(PLACED_DEF)
	scripts/flow_gate.sh $< $(FLOW_SDC) $(GATE_LOG)/placed.log

# each bad case must fail the gate
flow-gate-bad: $(PLACED_DEF)
	mkdir -p $(GATE_LOG)
	sed -f tests/cases/gate_unmatched.sed $(FLOW_SDC) > $(GATE_LOG)/unmatched.sdc
	! scripts/flow_gate.sh $< $(GATE_LOG)/unmatched.sdc $(GATE_LOG)/unmatched.log
	sed -f tests/cases/gate_unconstrained.sed $(FLOW_SDC) > $(GATE_LOG)/unconstrained.sdc
	! scripts/flow_gate.sh $< $(GATE_LOG)/unconstrained.sdc $(GATE_LOG)/unconstrained.log
	sed -f tests/cases/gate_macro_outside.sed $< > $(GATE_LOG)/macro_outside.def
	! scripts/flow_gate.sh $(GATE_LOG)/macro_outside.def $(FLOW_SDC) $(GATE_LOG)/macro_outside.log
	sed -f tests/cases/gate_supply.sed $< > $(GATE_LOG)/supply.def
	! scripts/flow_gate.sh $(GATE_LOG)/supply.def $(FLOW_SDC) $(GATE_LOG)/supply.log

# speed grade csc_fast: the base's RTL and bench at the grade's period;
# coverage and mutants of that RTL run in the base's function step
ci-fast-function: metal-src faults-bench
	signoff run signoff/csc_fast.toml --only lock,design,bench --out $(CI_OUT)/fast_function

ci-fast-place: csc-fast-place
	scripts/flow_gate.sh $(FAST)/3_place.def $(FAST_SDC) $(GATE_LOG)/fast_placed.log

ci-fast-equivalence: csc-fast-place
	$(MAKE) --no-print-directory equivalence-placed SYNTH_DIR=$(FAST_BUILD) RTL_FILES="$(METAL_RTL)" \
		SYNTH_SDC=$(FAST_SDC) PLACED_NETLIST=$(FAST)/placed.v

ci-fast-early: csc-fast-place
	signoff run signoff/csc_fast.toml --early $(FAST)/3_place.def --out $(CI_OUT)/fast_early

# the east pins are held to the base's committed record
ci-fast-floorplan: csc-fast-place
	$(FAST_FLOW) check-floorplan
	$(FAST_FLOW) CHECK_STAGE=placed check-pins
