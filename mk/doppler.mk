# Doppler record change: the patches in eco/doppler apply to a copy of the
# released sources, which stay as they are
DOPPLER_BUILD := $(BUILD)/doppler
DOPPLER_SRC := $(DOPPLER_BUILD)/src
DOPPLER_COPIED := rtl tb model tests
DOPPLER_PATCHES := $(sort $(wildcard eco/doppler/*.patch))

.PHONY: doppler-src doppler-force
doppler-force:

# the copy is redone when the content of the sources or the patches changes,
# and its test inputs are generated again from the patched model
$(DOPPLER_BUILD)/src.sum: doppler-force
	@mkdir -p $(@D)
	@{ find $(DOPPLER_COPIED) -type f | sort | xargs cat; cat $(DOPPLER_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "doppler: sources changed"; fi

$(DOPPLER_SRC)/done: $(DOPPLER_BUILD)/src.sum
	rm -rf $(DOPPLER_SRC)
	mkdir -p $(DOPPLER_SRC)
	cp -r $(DOPPLER_COPIED) $(DOPPLER_SRC)/
	for patch in $(abspath $(DOPPLER_PATCHES)); do \
		patch -d $(DOPPLER_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(DOPPLER_SRC) && $(PYTHON) model/gen_bench_cases.py > ../cases.log
	cd $(DOPPLER_SRC)/model && $(PYTHON) gen_ramp_vectors.py
	touch $@

doppler-src: $(DOPPLER_SRC)/done

# the unit benches, run from the root of the patched copy
.PHONY: doppler-unit-tests doppler-bench-bad
doppler-unit-tests: $(DOPPLER_SRC)/done
	$(MAKE) --no-print-directory -C $(DOPPLER_SRC) -f $(abspath mk/unit.mk) BUILD=$(abspath $(DOPPLER_BUILD)) \
		PDK_ROOT=$(PDK_ROOT) TOOL_THREADS=$(TOOL_THREADS) unit-tests

# each bad case edits one file of the patched copy and must fail its bench run
# with a mismatch in the named record field
DOPPLER_BAD := $(DOPPLER_BUILD)/bad
DOPPLER_JSON := eco/doppler/design.json
DOPPLER_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DOPPLER_JSON)"))["files"]))')
DOPPLER_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DOPPLER_JSON)"))["bench"]["files"]))')
DOPPLER_BAD_CASES := flags_swapped offset_other_table fields_unqueued
DOPPLER_BAD_FILE_flags_swapped := rtl/csc_ramp.sv
DOPPLER_BAD_RUN_flags_swapped := +test=errors
DOPPLER_BAD_FIELD_flags_swapped := transmit flag, listen flag
DOPPLER_BAD_FILE_offset_other_table := rtl/csc_ramp.sv
DOPPLER_BAD_RUN_offset_other_table := +test=errors
DOPPLER_BAD_FIELD_offset_other_table := frequency offset
DOPPLER_BAD_FILE_fields_unqueued := rtl/csc_dop_fifo.sv
DOPPLER_BAD_RUN_fields_unqueued := +test=backpressure
DOPPLER_BAD_FIELD_fields_unqueued := frequency offset

DOPPLER_BAD_TARGETS := $(addprefix doppler-bench-bad-,$(DOPPLER_BAD_CASES))
.PHONY: $(DOPPLER_BAD_TARGETS)

doppler-bench-bad: $(DOPPLER_BAD_TARGETS)

$(DOPPLER_BAD_TARGETS): BAD_FOLDER = $(DOPPLER_BAD)/$*
$(DOPPLER_BAD_TARGETS): BAD_FILE = $(DOPPLER_BAD)/$*/$(notdir $(DOPPLER_BAD_FILE_$*))
$(DOPPLER_BAD_TARGETS): doppler-bench-bad-%: $(DOPPLER_SRC)/done
	rm -rf $(BAD_FOLDER)
	mkdir -p $(BAD_FOLDER)
	sed -f tests/cases/doppler_$*.sed $(DOPPLER_SRC)/$(DOPPLER_BAD_FILE_$*) > $(BAD_FILE)
	! cmp -s $(DOPPLER_SRC)/$(DOPPLER_BAD_FILE_$*) $(BAD_FILE)
	verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-DFUNCTIONAL --timescale 1ns/1ps --top-module csc_tb -Mdir $(BAD_FOLDER)/obj -o csc_tb \
		$(filter-out %/$(notdir $(BAD_FILE)),$(DOPPLER_RTL)) $(BAD_FILE) $(SIM_MODELS) $(DOPPLER_BENCH) \
		> $(BAD_FOLDER)/build.log 2>&1 || { tail -20 $(BAD_FOLDER)/build.log; exit 1; }
	$(BAD_FOLDER)/obj/csc_tb $(DOPPLER_BAD_RUN_$*) +cases=$(DOPPLER_SRC)/tests/cases > $(BAD_FOLDER)/run.log 2>&1 || true
	grep -m 3 "mismatch: dop_" $(BAD_FOLDER)/run.log
	grep "^BENCH" $(BAD_FOLDER)/run.log
	! grep -q "^BENCH PASS" $(BAD_FOLDER)/run.log
	grep -q "mismatch: dop_.*differs in.*$(DOPPLER_BAD_FIELD_$*)" $(BAD_FOLDER)/run.log
