SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_STEPS = $(SIGNOFF_OUT)/steps.txt
RELEASE_OUT = $(BUILD)/release
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

REVISIONS := csc csc_narrow csc_fast
REVISION_CONFIG_csc := signoff/csc.toml
REVISION_CONFIG_csc_narrow := signoff/csc_narrow.toml
REVISION_CONFIG_csc_fast := signoff/csc_fast.toml
REVISION_VARS_csc :=
REVISION_VARS_csc_narrow = -D base=$(BUILD)/$(DESIGN) -D layout=$(BUILD)/$(NARROW)
REVISION_VARS_csc_fast = -D layout=$(BUILD)/csc_fast

# the clock check reads the parasitics of the revision's sign-off run, so it
# waits for that run; the other own checks run beside the sign-off runs
CLOCK_CHECKS := check-clock check-clock-bad
EARLY_OWN_CHECKS = $(filter-out $(CLOCK_CHECKS),$(OWN_CHECKS))

.PHONY: signoff signoff-runs signoff-checks-csc signoff-checks-csc_narrow signoff-checks-csc_fast signoff-bench-faults \
	signoff-clock release release-fast

# $(call timed,NAME,COMMAND,GO_ON): records the step's time and result; a
# build step stops the run on a failure, a check goes on with GO_ON set
define timed
@start=$$(date +%s); echo "== step $(1)"; $(2); status=$$?; \
	echo "step $(1): $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo pass || echo FAIL)" \
	| tee -a $(SIGNOFF_STEPS); [ $$status -eq 0 ] $(if $(3),|| true)
endef

# every revision from a clean checkout: the base's layout, the narrow
# revision cut from its placed database, the speed grade from its own
# synthesis on the base's outline, sign-off and the own checks on each, the
# new tests of the bench, and the hand-off with its read-back; the speed
# grade is built last and goes on when it fails, so the others are still
# checked
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_STEPS)
	$(call timed,synthesis,$(MAKE) --no-print-directory synth)
	$(call timed,layout csc,$(MAKE) --no-print-directory layout)
	$(call timed,layout csc_narrow,$(MAKE) --no-print-directory narrow-layout)
	$(call timed,layout csc_fast,$(MAKE) --no-print-directory csc-fast-layout,go on)
	$(call timed,feed points,$(MAKE) --no-print-directory power-sources-check \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/$(NARROW)/final.def POWER_SOURCES=signoff/$(NARROW)_sources.toml \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/csc_fast/final.def,go on)
	-$(MAKE) --no-print-directory -k -j 3 -O signoff-runs signoff-checks-csc signoff-checks-csc_narrow \
		signoff-bench-faults signoff-checks-csc_fast
	$(call timed,clock checks,$(MAKE) --no-print-directory signoff-clock,go on)
	$(call timed,hand-off csc,$(MAKE) --no-print-directory handoff-csc,go on)
	$(call timed,hand-off csc_narrow,$(MAKE) --no-print-directory handoff-csc_narrow,go on)
	$(call timed,hand-off csc_fast,$(MAKE) --no-print-directory handoff-csc_fast,go on)
	$(call timed,hand-off read-back,$(MAKE) --no-print-directory -k handoff-readback handoff-readback-bad handoff-period-bad,go on)
	@cat $(SIGNOFF_STEPS)
	@! grep -q FAIL $(SIGNOFF_STEPS)

# one sign-off run at a time; a run that ends OPEN exits 0, so the step
# passes only on the verdict PASS in the run's report
signed_off = grep -q '"verdict": "PASS"' $(1)/report.json || { echo "sign-off: $(1) is not signed off"; false; }

signoff-runs: faults-bench
	$(call timed,sign-off csc,signoff run $(REVISION_CONFIG_csc) $(REVISION_VARS_csc) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/csc && $(call signed_off,$(SIGNOFF_OUT)/csc),go on)
	$(call timed,sign-off csc_narrow,signoff run $(REVISION_CONFIG_csc_narrow) $(REVISION_VARS_csc_narrow) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(NARROW) && $(call signed_off,$(SIGNOFF_OUT)/$(NARROW)),go on)
	$(call timed,sign-off csc_fast,signoff run $(REVISION_CONFIG_csc_fast) $(REVISION_VARS_csc_fast) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/csc_fast && $(call signed_off,$(SIGNOFF_OUT)/csc_fast),go on)

signoff-checks-csc:
	$(call timed,own checks csc,$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

signoff-checks-csc_narrow:
	$(call timed,equivalence csc_narrow,$(MAKE) --no-print-directory narrow-equivalence,go on)
	$(call timed,own checks csc_narrow,$(MAKE) --no-print-directory narrow-own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

# the bench's runs of the three faults, each with its fault put back, in
# the place of the base's checks once they end
signoff-bench-faults: signoff-checks-csc
	$(call timed,bench faults,$(MAKE) --no-print-directory bench-faults bench-faults-bad,go on)

# the speed grade's final netlist against the patched copy, with the swapped
# gate that must fail; it waits for the other revisions' checks, since the
# equivalence proofs take most of the machine
signoff-checks-csc_fast: signoff-checks-csc signoff-checks-csc_narrow signoff-bench-faults
	$(call timed,equivalence csc_fast,$(MAKE) --no-print-directory csc-fast-equivalence,go on)
	$(call timed,own checks csc_fast,$(MAKE) --no-print-directory csc-fast-own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

signoff-clock:
	@failed=""; \
	for check in $(CLOCK_CHECKS); do \
		echo "== $$check csc"; \
		$(MAKE) --no-print-directory $$check CHECK_PARASITICS=$(SIGNOFF_OUT)/csc/parasitics || failed="$$failed $$check"; \
		echo "== $$check csc_narrow"; \
		$(NARROW_CHECKS) $$check CHECK_PARASITICS=$(SIGNOFF_OUT)/$(NARROW)/parasitics || failed="$$failed $$check/narrow"; \
		echo "== $$check csc_fast"; \
		$(FAST_CHECKS) $$check || failed="$$failed $$check/csc_fast"; \
	done; \
	[ -z "$$failed" ] || { echo "clock checks failed:$$failed"; exit 1; }

# the release bars on the signed-off layouts, one run at a time
release: faults-bench
	signoff run $(REVISION_CONFIG_csc) $(REVISION_VARS_csc) --release --out $(RELEASE_OUT)/csc; first=$$?; \
		signoff run $(REVISION_CONFIG_csc_narrow) $(REVISION_VARS_csc_narrow) --release --out $(RELEASE_OUT)/$(NARROW); \
		second=$$?; [ $$first -eq 0 ] && [ $$second -eq 0 ]

# the release bars on the speed grade
release-fast: faults-bench
	signoff run $(REVISION_CONFIG_csc_fast) $(REVISION_VARS_csc_fast) --release --out $(RELEASE_OUT)/csc_fast
