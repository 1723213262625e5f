# The function that ships is rtl/ with the patches of eco/doppler (the
# Doppler record) and then eco/metal (the backlog flag) applied to copies.
# This is the first copy.
DOPPLER_BUILD := $(BUILD)/doppler
DOPPLER_SRC := $(DOPPLER_BUILD)/src
DOPPLER_COPIED := rtl tb model tests
DOPPLER_PATCHES := $(sort $(wildcard eco/doppler/*.patch))

.PHONY: doppler-src doppler-force
doppler-force:

# $(call patched_copy,NAME,FOLDER,SOURCES,PATCHES,SUMMED): the SOURCES
# folders copied into FOLDER/src with PATCHES applied in order, and its test
# inputs generated again from the patched model. The copy is redone when the
# output of the shell command SUMMED or the patches change. Each make sums
# into a file of its own, since the checks of both ECO revisions run side by
# side and each asks for the copy.
define patched_copy
$(2)/src.sum: $(1)-force
	@mkdir -p $$(@D)
	@{ $(5); cat $(4); } | sha256sum > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; echo "$(1): sources changed"; fi

$(2)/src/done: $(2)/src.sum
	rm -rf $(2)/src
	mkdir -p $(2)/src
	cp -r $(3) $(2)/src/
	for patch in $(abspath $(4)); do \
		patch -d $(2)/src -p1 --no-backup-if-mismatch --forward < $$$$patch || exit 1; \
	done
	cd $(2)/src && $(PYTHON) model/gen_bench_cases.py > ../cases.log
	cd $(2)/src/model && $(PYTHON) gen_ramp_vectors.py
	touch $$@
endef

# the new tests' bench and bad cases are not part of the copy's function, and
# run from a copy of their own (mk/bench_faults.mk)
DOPPLER_UNSUMMED := -name 'csc_tb_faults*' -o -name 'fault_*'
$(eval $(call patched_copy,doppler,$(DOPPLER_BUILD),$(DOPPLER_COPIED),$(DOPPLER_PATCHES),find $(DOPPLER_COPIED) -type f ! \( $(DOPPLER_UNSUMMED) \) | sort | xargs cat))

doppler-src: $(DOPPLER_SRC)/done

# the patched copy's sources under their names in rtl/
DOPPLER_RTL := $(patsubst rtl/%,$(DOPPLER_SRC)/rtl/%,$(SOURCE_RTL))

# the unit benches, run from the root of the patched copy
.PHONY: doppler-unit-tests doppler-bench-bad
doppler-unit-tests: $(DOPPLER_SRC)/done
	$(MAKE) --no-print-directory -C $(DOPPLER_SRC) -f $(abspath mk/unit.mk) BUILD=$(abspath $(DOPPLER_BUILD)) \
		PDK_ROOT=$(PDK_ROOT) TOOL_THREADS=$(TOOL_THREADS) unit-tests

# each bad case edits one file of the patched copy and must fail its bench run
# with a mismatch in the named record field
DOPPLER_BAD := $(DOPPLER_BUILD)/bad
DOPPLER_JSON := eco/doppler/design.json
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
