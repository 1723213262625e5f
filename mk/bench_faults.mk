# Runs for three faults of the RTL of releases 1.0 to 1.3: a gap whose peak
# pass meets the previous gap's, and register reads and table writes under a
# core reset. A fourth run holds register writes to the take rule under an AHB
# reset. The bench is the patched copy's with tb/csc_tb_faults.patch applied
# in a folder of its own. It is built as sign-off builds it, and again with
# CSC_TB_PROBES, which adds the checks that reach inside the design. The
# patched copy's folder is named here because metal.mk is read later.
FAULTS_BUILD = $(BUILD)/metal/faults
FAULTS_SRC = $(BUILD)/metal/src
FAULTS_RUNS := gap_overlap reset_read reset_table ahb_reset_take
FAULTS_PERIODS := 8.695 8.0
# The runs are short and the C++ compiler took most of the time, so the
# model is compiled without optimization: a build takes 41 s instead of
# 280 s, and the longest run 2.1 s instead of 0.45 s.
FAULTS_SIM = verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -DFUNCTIONAL --timescale 1ns/1ps --top-module csc_tb
FAULTS_BENCH = $(addprefix $(FAULTS_BUILD)/tb/,$(filter-out csc_tb.sv,$(notdir $(METAL_BENCH))) csc_tb_faults.sv csc_tb.sv)

.PHONY: bench-faults bench-faults-bad faults-bench

# the bench folder that the sign-off configurations' extra runs read
FAULTS_TB_DONE = $(FAULTS_BUILD)/tb/done
faults-bench: $(FAULTS_TB_DONE)

# the patch is left alone where the build has already applied it
$(FAULTS_BUILD)/tb/done: $(BUILD)/metal/src/done tb/csc_tb_faults.sv tb/csc_tb_faults.patch
	rm -rf $(FAULTS_BUILD)/tb
	mkdir -p $(FAULTS_BUILD)/tb
	cp $(FAULTS_SRC)/tb/*.sv $(FAULTS_BUILD)/tb/
	cp tb/csc_tb_faults.sv $(FAULTS_BUILD)/tb/
	patch -d $(FAULTS_BUILD) -p1 -R -f -s --dry-run < tb/csc_tb_faults.patch > /dev/null 2>&1 \
		|| patch -d $(FAULTS_BUILD) -p1 --no-backup-if-mismatch < tb/csc_tb_faults.patch
	touch $@

# $(call faults_sim,FOLDER,RTL FILES,DEFINES)
define faults_sim
	rm -rf $(1)
	mkdir -p $(1)
	$(FAULTS_SIM) $(3) -Mdir $(1)/obj -o csc_tb $(2) $(SIM_MODELS) $(FAULTS_BENCH) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
endef

bench-faults: $(FAULTS_BUILD)/tb/done
	$(call faults_sim,$(FAULTS_BUILD)/plain,$(METAL_RTL),)
	$(call faults_sim,$(FAULTS_BUILD)/probes,$(METAL_RTL),-DCSC_TB_PROBES)
	@failed=0; \
	for build in plain probes; do \
		for period in $(FAULTS_PERIODS); do \
			for run in $(FAULTS_RUNS); do \
				log=$(FAULTS_BUILD)/$$build/$$run.$$period.log; \
				$(FAULTS_BUILD)/$$build/obj/csc_tb +test=$$run +cases=$(FAULTS_SRC)/tests/cases +period_ns=$$period \
					> $$log 2>&1; \
				echo "$$build +test=$$run +period_ns=$$period: $$(grep '^BENCH' $$log), $$(grep -o 'walltime [0-9.]* s' $$log)"; \
				grep -q '^BENCH PASS' $$log || failed=1; \
			done; \
		done; \
	done; \
	[ $$failed -eq 0 ]

# Each fault_NAME.sed turns the patched copy's RTL back into the faulty one,
# and the run NAME must fail on it with the message given. The copy is built
# with the probes, which leave the stimulus as it is, so a message from the
# ports also stands for the build that sign-off makes.
FAULTS_BAD = $(FAULTS_BUILD)/bad
FAULTS_SAYS_gap_overlap := search busy during a peak pass
FAULTS_PROBE_SAYS_gap_overlap := search_start while a peak pass runs or waits
FAULTS_SAYS_reset_read := read of 0000 ended OKAY with 00000000, expected 43534302
FAULTS_SAYS_reset_table := u_search.u_recip A_ADDR .* changed from .* after its write edge
FAULTS_SAYS_ahb_reset_take := landed, hresetn fell .* ns after xreq rose, by clk edge 1

FAULTS_BAD_TARGETS := $(addprefix bench-faults-bad-,$(FAULTS_RUNS))
.PHONY: $(FAULTS_BAD_TARGETS)

bench-faults-bad: $(FAULTS_BAD_TARGETS)

$(FAULTS_BAD_TARGETS): bench-faults-bad-%: $(FAULTS_BUILD)/tb/done
	rm -rf $(FAULTS_BAD)/$*
	mkdir -p $(FAULTS_BAD)/$*/rtl
	for file in $(METAL_RTL); do sed -f tests/cases/fault_$*.sed $$file > $(FAULTS_BAD)/$*/rtl/$$(basename $$file); done
	! diff -r -q $(FAULTS_SRC)/rtl $(FAULTS_BAD)/$*/rtl > /dev/null
	$(call faults_sim,$(FAULTS_BAD)/$*/sim,$(addprefix $(FAULTS_BAD)/$*/rtl/,$(notdir $(METAL_RTL))),-DCSC_TB_PROBES)
	$(FAULTS_BAD)/$*/sim/obj/csc_tb +test=$* +cases=$(FAULTS_SRC)/tests/cases > $(FAULTS_BAD)/$*/run.log 2>&1 || true
	grep -m 3 "mismatch:" $(FAULTS_BAD)/$*/run.log
	grep "^BENCH" $(FAULTS_BAD)/$*/run.log
	! grep -q "^BENCH PASS" $(FAULTS_BAD)/$*/run.log
	grep -q "mismatch: .*$(FAULTS_SAYS_$*)" $(FAULTS_BAD)/$*/run.log
	$(if $(FAULTS_PROBE_SAYS_$*),grep -q "mismatch: $(FAULTS_PROBE_SAYS_$*)" $(FAULTS_BAD)/$*/run.log)
