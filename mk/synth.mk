# the sources in rtl/, and the patched copy of them that synthesis reads
SOURCE_RTL := $(sort $(wildcard rtl/*.sv))
SOURCE_DONE := $(BUILD)/metal/src/done
RTL_FILES ?= $(patsubst rtl/%,$(BUILD)/metal/src/rtl/%,$(SOURCE_RTL))
LANES ?=
SYNTH_DIR ?= $(BUILD)/$(DESIGN)
SYNTH_SDC := constraints/$(DESIGN)_func.sdc

.PHONY: synth equivalence-synth equivalence-placed equivalence-placed-bad

synth: $(SYNTH_DIR)/synth.v

# synthesis reruns when the content of its inputs changes, not their dates;
# each make sums into a file of its own, since the checks of both ECO
# revisions ask for the patched copy's synthesis side by side
.PHONY: synth-force
synth-force:

$(SYNTH_DIR)/synth.sum: synth-force | $(SOURCE_DONE)
	@mkdir -p $(SYNTH_DIR)
	@{ cat $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk; echo "lanes $(LANES)"; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "synthesis: inputs changed"; fi

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.sum
	$(call synthesize,$(SYNTH_DIR)/synth,$(SYNTH_SDC),$(LANES))
	cp $(SYNTH_DIR)/synth/netlist.v $@

equivalence-synth: $(SYNTH_DIR)/synth.v
	$(call prove_equal,$(SYNTH_DIR)/equivalence_synth,$<,$(SYNTH_DIR)/synth/hints,$(LANES),)

# the placed netlist carries stitched chains
PLACED_NETLIST ?= $(SYNTH_DIR)/placed.v
equivalence-placed: $(PLACED_NETLIST) $(SYNTH_DIR)/synth.v
	$(call prove_equal,$(SYNTH_DIR)/equivalence_placed,$<,$(SYNTH_DIR)/synth/hints,$(LANES),scan)

# the placed netlist with the gate in front of the rx_tready flop turned from
# NAND into NOR must fail the proof
equivalence-placed-bad: $(PLACED_NETLIST) $(SYNTH_DIR)/synth.v
	mkdir -p $(SYNTH_DIR)/cases
	tclsh tests/cases/equivalence_swapped_gate.tcl < $< > $(SYNTH_DIR)/cases/swapped_gate.v
	$(call prove_equal,$(SYNTH_DIR)/equivalence_bad,$(SYNTH_DIR)/cases/swapped_gate.v,$(SYNTH_DIR)/synth/hints,$(LANES),scan,different)
