# Each bad case of the bench edits one line of the patched copy's testbench
# and must fail its run with the named message. The edits turn an
# expected value, a bound or a condition of one new check around.
METAL_BAD := $(METAL_BUILD)/bad
METAL_JSON := eco/metal/design.json
METAL_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_JSON)"))["bench"]["files"]))')
METAL_BAD_SIM = verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-DFUNCTIONAL --timescale 1ns/1ps --top-module csc_tb

METAL_BAD_CASES := wrong_id status_after_reset enable_read_back full_at_four irq_early irq_late clear_wins \
	drop_unflagged masked_irq kept_after_clear set_by_ready_port ahb_reset_clears core_reset_keeps core_reset_records
METAL_BAD_RUN_wrong_id := workload
METAL_BAD_SAYS_wrong_id := read of 0000 gave 43534302, expected 43534301
METAL_BAD_RUN_status_after_reset := standby
METAL_BAD_SAYS_status_after_reset := read of 0010 gave 00000000, expected 00000040
METAL_BAD_RUN_enable_read_back := workload
METAL_BAD_SAYS_enable_read_back := read of 0014 gave 00000008, expected 00000048
METAL_BAD_RUN_full_at_four := registers
METAL_BAD_SAYS_full_at_four := expected 00000040 under 00000041
METAL_BAD_RUN_irq_early := registers
METAL_BAD_SAYS_irq_early := before 2 clk and 3 hclk cycles
METAL_BAD_RUN_irq_late := registers
METAL_BAD_SAYS_irq_late := irq did not rise for the fifth waiting record
METAL_BAD_RUN_clear_wins := registers
METAL_BAD_SAYS_clear_wins := expected 00000000 under 00000041
METAL_BAD_RUN_drop_unflagged := registers
METAL_BAD_SAYS_drop_unflagged := expected 00000040 under 00000041
METAL_BAD_RUN_masked_irq := registers
METAL_BAD_SAYS_masked_irq := irq 0 with the backlog bit masked
METAL_BAD_RUN_kept_after_clear := registers
METAL_BAD_SAYS_kept_after_clear := expected 00000040 under 00000041
METAL_BAD_RUN_set_by_ready_port := registers
METAL_BAD_SAYS_set_by_ready_port := expected 00000040 under 00000041
METAL_BAD_RUN_ahb_reset_clears := reset_ahb
METAL_BAD_SAYS_ahb_reset_clears := in the first access after the ahb reset
METAL_BAD_RUN_core_reset_keeps := reset_core
METAL_BAD_SAYS_core_reset_keeps := after the core reset, expected 00000040
METAL_BAD_RUN_core_reset_records := reset_core
METAL_BAD_SAYS_core_reset_records := records left the port after the core reset

METAL_BAD_TARGETS := $(addprefix metal-bench-bad-,$(METAL_BAD_CASES))
.PHONY: metal-bench-bad metal-bench-release $(METAL_BAD_TARGETS)

metal-bench-bad: $(METAL_BAD_TARGETS) metal-bench-release

$(METAL_BAD_TARGETS): BAD_FOLDER = $(METAL_BAD)/$*
$(METAL_BAD_TARGETS): metal-bench-bad-%: $(METAL_SRC)/done
	rm -rf $(BAD_FOLDER)
	mkdir -p $(BAD_FOLDER)
	sed -f tests/cases/metal_$*.sed $(METAL_SRC)/tb/csc_tb.sv > $(BAD_FOLDER)/csc_tb.sv
	! cmp -s $(METAL_SRC)/tb/csc_tb.sv $(BAD_FOLDER)/csc_tb.sv
	$(METAL_BAD_SIM) -Mdir $(BAD_FOLDER)/obj -o csc_tb $(METAL_RTL) $(SIM_MODELS) \
		$(filter-out %/csc_tb.sv,$(METAL_BENCH)) $(BAD_FOLDER)/csc_tb.sv \
		> $(BAD_FOLDER)/build.log 2>&1 || { tail -20 $(BAD_FOLDER)/build.log; exit 1; }
	$(BAD_FOLDER)/obj/csc_tb +test=$(METAL_BAD_RUN_$*) +cases=$(METAL_SRC)/tests/cases > $(BAD_FOLDER)/run.log 2>&1 || true
	grep -m 3 "mismatch:" $(BAD_FOLDER)/run.log
	grep "^BENCH" $(BAD_FOLDER)/run.log
	! grep -q "^BENCH PASS" $(BAD_FOLDER)/run.log
	grep -q "mismatch:.*$(METAL_BAD_SAYS_$*)" $(BAD_FOLDER)/run.log

# the bench and cases of the function that ships on the first patched copy,
# which lacks the backlog flag, where ID and bit 6 must fail in every run named
# here
METAL_RELEASE_RUNS := registers backpressure reset_ahb reset_core workload
METAL_RELEASE := $(METAL_BAD)/release_1_1
metal-bench-release: $(METAL_SRC)/done $(DOPPLER_SRC)/done
	rm -rf $(METAL_RELEASE)
	mkdir -p $(METAL_RELEASE)
	$(METAL_BAD_SIM) -Mdir $(METAL_RELEASE)/obj -o csc_tb $(DOPPLER_RTL) $(SIM_MODELS) $(METAL_BENCH) \
		> $(METAL_RELEASE)/build.log 2>&1 || { tail -20 $(METAL_RELEASE)/build.log; exit 1; }
	@for run in $(METAL_RELEASE_RUNS); do \
		$(METAL_RELEASE)/obj/csc_tb +test=$$run +cases=$(METAL_SRC)/tests/cases > $(METAL_RELEASE)/$$run.log 2>&1; \
		grep -m 1 "mismatch:.*0000 gave 43534301" $(METAL_RELEASE)/$$run.log || exit 1; \
		grep "^BENCH" $(METAL_RELEASE)/$$run.log; \
		! grep -q "^BENCH PASS" $(METAL_RELEASE)/$$run.log || exit 1; \
	done
	grep -m 1 "mismatch: read of 0010 gave 0000002b, expected 0000006b" $(METAL_RELEASE)/backpressure.log
	grep -m 1 "mismatch: irq did not rise for the fifth waiting record" $(METAL_RELEASE)/registers.log
	grep -m 1 "mismatch: IRQ_STATUS .* in the first access after the ahb reset" $(METAL_RELEASE)/reset_ahb.log
	grep -m 1 "mismatch: read of 0010 gave 00000020, expected 00000040 under 00000040" $(METAL_RELEASE)/reset_core.log
