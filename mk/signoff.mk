SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_STEPS = $(SIGNOFF_OUT)/steps.txt
RELEASE_OUT = $(BUILD)/release
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

REVISIONS := csc csc_narrow csc_doppler csc_narrow_doppler csc_spare csc_metal csc_fast
REVISION_CONFIG_csc := signoff/csc.toml
REVISION_CONFIG_csc_narrow := signoff/csc_narrow.toml
REVISION_CONFIG_csc_doppler := signoff/csc_doppler.toml
REVISION_CONFIG_csc_narrow_doppler := signoff/csc_narrow_doppler.toml
REVISION_CONFIG_csc_spare := signoff/csc_spare.toml
REVISION_CONFIG_csc_metal := signoff/csc_metal.toml
REVISION_CONFIG_csc_fast := signoff/csc_fast.toml
REVISION_VARS_csc :=
REVISION_VARS_csc_narrow = -D base=$(BUILD)/$(DESIGN) -D layout=$(BUILD)/$(NARROW)
REVISION_VARS_csc_doppler = -D release=$(BUILD)/csc -D layout=$(BUILD)/csc_doppler
REVISION_VARS_csc_narrow_doppler = -D release=$(BUILD)/csc_narrow -D layout=$(BUILD)/csc_narrow_doppler
REVISION_VARS_csc_spare = -D release=$(BUILD)/csc_doppler -D layout=$(BUILD)/csc_spare
REVISION_VARS_csc_metal = -D start=$(BUILD)/csc_spare -D layout=$(BUILD)/csc_metal
REVISION_VARS_csc_fast = -D layout=$(BUILD)/csc_fast
# the ECO revisions of release 1.1
DOPPLER_RELEASE_REVISIONS := csc_doppler csc_narrow_doppler

# the clock check reads the parasitics of the revision's sign-off run, so it
# waits for that run; the other own checks run beside the sign-off runs
CLOCK_CHECKS := check-clock check-clock-bad
EARLY_OWN_CHECKS = $(filter-out $(CLOCK_CHECKS),$(OWN_CHECKS))

.PHONY: signoff signoff-runs signoff-checks-csc signoff-checks-csc_narrow signoff-checks-csc_doppler \
	signoff-checks-csc_narrow_doppler signoff-checks-csc_spare signoff-checks-csc_metal signoff-checks-csc_fast \
	signoff-clock release release-doppler release-metal release-fast

# $(call timed,NAME,COMMAND,GO_ON): records the step's time and result; a
# build step stops the run on a failure, a check goes on with GO_ON set
define timed
@start=$$(date +%s); echo "== step $(1)"; $(2); status=$$?; \
	echo "step $(1): $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo pass || echo FAIL)" \
	| tee -a $(SIGNOFF_STEPS); [ $$status -eq 0 ] $(if $(3),|| true)
endef

# every revision from a clean checkout: the base's layout, the narrow
# revision's ECO on it, the Doppler ECO on each, the spare cells on the
# base's and the metal ECO on those, the speed grade from its own
# synthesis, sign-off and the own checks on each, and the hand-off with its
# read-back; the release 1.2 layouts and the speed grade are built last and
# go on when they fail, so the earlier revisions are still checked
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_STEPS)
	$(call timed,synthesis,$(MAKE) --no-print-directory synth)
	$(call timed,layout csc,$(MAKE) --no-print-directory layout)
	$(call timed,layout csc_narrow,$(MAKE) --no-print-directory narrow-layout)
	$(call timed,layout csc_doppler,$(MAKE) --no-print-directory csc-doppler-layout)
	$(call timed,layout csc_narrow_doppler,$(MAKE) --no-print-directory csc_narrow-doppler-layout)
	$(call timed,layout csc_spare,$(MAKE) --no-print-directory csc-spare-layout,go on)
	$(call timed,layout csc_metal,$(MAKE) --no-print-directory csc-metal-layout,go on)
	$(call timed,layout csc_fast,$(MAKE) --no-print-directory csc-fast-layout,go on)
	$(call timed,feed points,$(MAKE) --no-print-directory power-sources-check \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/$(NARROW)/final.def POWER_SOURCES=signoff/$(NARROW)_sources.toml \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/csc_doppler/final.def \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/csc_narrow_doppler/final.def POWER_SOURCES=signoff/$(NARROW)_sources.toml \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/csc_spare/final.def \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/csc_metal/final.def \
		&& $(MAKE) --no-print-directory power-sources-check POWER_DEF=$(BUILD)/csc_fast/final.def,go on)
	-$(MAKE) --no-print-directory -k -j 3 -O signoff-runs signoff-checks-csc signoff-checks-csc_narrow \
		signoff-checks-csc_doppler signoff-checks-csc_narrow_doppler signoff-checks-csc_spare signoff-checks-csc_metal \
		signoff-checks-csc_fast
	$(call timed,clock checks,$(MAKE) --no-print-directory signoff-clock,go on)
	$(call timed,hand-off csc,$(MAKE) --no-print-directory handoff-csc,go on)
	$(call timed,hand-off csc_narrow,$(MAKE) --no-print-directory handoff-csc_narrow,go on)
	$(call timed,hand-off csc_doppler,$(MAKE) --no-print-directory handoff-csc_doppler,go on)
	$(call timed,hand-off csc_narrow_doppler,$(MAKE) --no-print-directory handoff-csc_narrow_doppler,go on)
	$(call timed,hand-off csc_spare,$(MAKE) --no-print-directory handoff-csc_spare,go on)
	$(call timed,hand-off csc_metal,$(MAKE) --no-print-directory handoff-csc_metal,go on)
	$(call timed,hand-off csc_fast,$(MAKE) --no-print-directory handoff-csc_fast,go on)
	$(call timed,hand-off read-back,$(MAKE) --no-print-directory handoff-readback handoff-readback-bad handoff-period-bad,go on)
	@cat $(SIGNOFF_STEPS)
	@! grep -q FAIL $(SIGNOFF_STEPS)

# one sign-off run at a time; a run that ends OPEN exits 0, so the step
# passes only on the verdict PASS in the run's report
signed_off = grep -q '"verdict": "PASS"' $(1)/report.json || { echo "sign-off: $(1) is not signed off"; false; }

signoff-runs:
	$(call timed,sign-off csc,signoff run $(REVISION_CONFIG_csc) $(REVISION_VARS_csc) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/csc && $(call signed_off,$(SIGNOFF_OUT)/csc),go on)
	$(call timed,sign-off csc_narrow,signoff run $(REVISION_CONFIG_csc_narrow) $(REVISION_VARS_csc_narrow) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(NARROW) && $(call signed_off,$(SIGNOFF_OUT)/$(NARROW)),go on)
	$(call timed,sign-off csc_doppler,signoff run $(REVISION_CONFIG_csc_doppler) $(REVISION_VARS_csc_doppler) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/csc_doppler && $(call signed_off,$(SIGNOFF_OUT)/csc_doppler),go on)
	$(call timed,sign-off csc_narrow_doppler,signoff run $(REVISION_CONFIG_csc_narrow_doppler) \
		$(REVISION_VARS_csc_narrow_doppler) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/csc_narrow_doppler \
		&& $(call signed_off,$(SIGNOFF_OUT)/csc_narrow_doppler),go on)
	$(call timed,sign-off csc_spare,signoff run $(REVISION_CONFIG_csc_spare) $(REVISION_VARS_csc_spare) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/csc_spare && $(call signed_off,$(SIGNOFF_OUT)/csc_spare),go on)
	$(call timed,sign-off csc_metal,signoff run $(REVISION_CONFIG_csc_metal) $(REVISION_VARS_csc_metal) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/csc_metal && $(call signed_off,$(SIGNOFF_OUT)/csc_metal),go on)
	$(call timed,sign-off csc_fast,signoff run $(REVISION_CONFIG_csc_fast) $(REVISION_VARS_csc_fast) \
		$(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/csc_fast && $(call signed_off,$(SIGNOFF_OUT)/csc_fast),go on)

signoff-checks-csc:
	$(call timed,own checks csc,$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

signoff-checks-csc_narrow:
	$(call timed,equivalence csc_narrow,$(MAKE) --no-print-directory narrow-equivalence,go on)
	$(call timed,own checks csc_narrow,$(MAKE) --no-print-directory narrow-own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

signoff-checks-csc_doppler signoff-checks-csc_narrow_doppler: signoff-checks-%: signoff-checks-csc signoff-checks-csc_narrow
	$(call timed,equivalence $*,$(MAKE) --no-print-directory doppler-equivalence-$(patsubst %_doppler,%,$*),go on)
	$(call timed,own checks $*,$(MAKE) --no-print-directory $(patsubst %_doppler,%,$*)-doppler-own-checks \
		OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

signoff-checks-csc_spare: signoff-checks-csc_doppler
	$(call timed,own checks csc_spare,$(MAKE) --no-print-directory csc-spare-own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

# the proofs of the metal change: the patched netlist against the patched
# synthesis, and every register that the change does not name against
# csc_spare. The start netlist has the spares, so the bad cases' patches take
# them too, and the release proof expects the two spare flops that the
# change takes to be left without partner in csc_spare (METAL_SPARES=1).
signoff-checks-csc_metal: signoff-checks-csc_spare
	$(call timed,equivalence csc_metal,$(MAKE) --no-print-directory metal-equivalence metal-equivalence-bad METAL_SPARES=1 \
		METAL_START_NETLIST=$(BUILD)/csc_spare/final.v METAL_CHANGED_NETLIST=$(BUILD)/csc_metal/final.v,go on)
	$(call timed,own checks csc_metal,$(MAKE) --no-print-directory csc-metal-own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

# the speed grade's final netlist against release 1.2's patched copy, with
# the swapped gate that must fail
signoff-checks-csc_fast: signoff-checks-csc_metal
	$(call timed,equivalence csc_fast,$(MAKE) --no-print-directory csc-fast-equivalence,go on)
	$(call timed,own checks csc_fast,$(MAKE) --no-print-directory csc-fast-own-checks OWN_CHECKS="$(EARLY_OWN_CHECKS)",go on)

signoff-clock:
	@failed=""; \
	for check in $(CLOCK_CHECKS); do \
		echo "== $$check csc"; \
		$(MAKE) --no-print-directory $$check CHECK_PARASITICS=$(SIGNOFF_OUT)/csc/parasitics || failed="$$failed $$check"; \
		echo "== $$check csc_narrow"; \
		$(NARROW_CHECKS) $$check CHECK_PARASITICS=$(SIGNOFF_OUT)/$(NARROW)/parasitics || failed="$$failed $$check/narrow"; \
		echo "== $$check csc_doppler"; \
		$(csc_DOPPLER_CHECKS) $$check || failed="$$failed $$check/csc_doppler"; \
		echo "== $$check csc_narrow_doppler"; \
		$(csc_narrow_DOPPLER_CHECKS) $$check || failed="$$failed $$check/csc_narrow_doppler"; \
		echo "== $$check csc_spare"; \
		$(SPARE_CHECKS) $$check || failed="$$failed $$check/csc_spare"; \
		echo "== $$check csc_metal"; \
		$(METAL_CHECKS) $$check || failed="$$failed $$check/csc_metal"; \
		echo "== $$check csc_fast"; \
		$(FAST_CHECKS) $$check || failed="$$failed $$check/csc_fast"; \
	done; \
	[ -z "$$failed" ] || { echo "clock checks failed:$$failed"; exit 1; }

# the release bars on the signed-off layouts, one run at a time
release:
	signoff run $(REVISION_CONFIG_csc) $(REVISION_VARS_csc) --release --out $(RELEASE_OUT)/csc; first=$$?; \
		signoff run $(REVISION_CONFIG_csc_narrow) $(REVISION_VARS_csc_narrow) --release --out $(RELEASE_OUT)/$(NARROW); \
		second=$$?; [ $$first -eq 0 ] && [ $$second -eq 0 ]

# the release bars on the ECO revisions of release 1.1, one run at a time
release-doppler:
	signoff run $(REVISION_CONFIG_csc_doppler) $(REVISION_VARS_csc_doppler) --release --out $(RELEASE_OUT)/csc_doppler; \
		first=$$?; \
		signoff run $(REVISION_CONFIG_csc_narrow_doppler) $(REVISION_VARS_csc_narrow_doppler) --release \
		--out $(RELEASE_OUT)/csc_narrow_doppler; second=$$?; [ $$first -eq 0 ] && [ $$second -eq 0 ]

# the release bars on the revisions of release 1.2 and on the narrow ECO
# revision, which ships as it stands, one run at a time
release-metal:
	signoff run $(REVISION_CONFIG_csc_spare) $(REVISION_VARS_csc_spare) --release --out $(RELEASE_OUT)/csc_spare; first=$$?; \
		signoff run $(REVISION_CONFIG_csc_metal) $(REVISION_VARS_csc_metal) --release --out $(RELEASE_OUT)/csc_metal; \
		second=$$?; \
		signoff run $(REVISION_CONFIG_csc_narrow_doppler) $(REVISION_VARS_csc_narrow_doppler) --release \
		--out $(RELEASE_OUT)/csc_narrow_doppler_1.2; [ $$first -eq 0 ] && [ $$second -eq 0 ]

# the release bars on the speed grade
release-fast:
	signoff run $(REVISION_CONFIG_csc_fast) $(REVISION_VARS_csc_fast) --release --out $(RELEASE_OUT)/csc_fast
