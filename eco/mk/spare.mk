# Spare cells: the base revision's tapeout database is release 1.1's
# csc_doppler with the spare clusters of eco/spare.tcl
SPARE := $(abspath $(BUILD))/csc_spare
SPARE_FROM := $(abspath $(BUILD))/csc_doppler
SPARE_RESULTS = $(SPARE)/flow/results/ihp-sg13g2/$(DESIGN)/spare
SPARE_FINAL = $(csc_DOPPLER_MAKE) WORK_HOME=$(SPARE)/flow CSC_BUILD=$(SPARE) FLOW_VARIANT=spare

.PHONY: csc-spare-layout csc-spare-picture
csc-spare-layout: $(SPARE)/final.gds

# the released routed database, the script and its settings decide the
# placement and the first route
$(SPARE)/spare.sum: flow-force $(SPARE_FROM)/final.gds
	@mkdir -p $(@D)
	@{ cat $(SPARE_FROM)/6_final.odb $(SPARE_FROM)/6_final.sdc eco/spare.tcl eco/hold.tcl mk/spare.mk flow/fastroute.tcl tools/tools.mk; \
		echo '$(DOPPLER_ECO_ENV) $(FLOW_THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "csc_spare: inputs changed"; fi

$(SPARE)/spare_round1.odb: $(SPARE)/spare.sum
	$(DOPPLER_ECO_ENV) ECO_START=$(SPARE_FROM)/6_final.odb ECO_OUT=$(SPARE) \
		nice $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit eco/spare.tcl > $(SPARE)/spare.log 2>&1 \
		|| { tail -20 $(SPARE)/spare.log; exit 1; }
	grep "^spare:" $(SPARE)/spare.log

# the mend of the crossings left by the first route
$(SPARE)/mend.sum: flow-force $(SPARE)/spare_round1.odb
	@{ cat $(SPARE)/spare.sum eco/spare_mend.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "csc_spare: mend inputs changed"; fi

$(SPARE)/5_route.odb: $(SPARE)/mend.sum
	$(DOPPLER_ECO_ENV) ECO_OUT=$(SPARE) \
		nice $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit eco/spare_mend.tcl > $(SPARE)/spare_mend.log 2>&1 \
		|| { tail -20 $(SPARE)/spare_mend.log; exit 1; }
	grep "^spare:" $(SPARE)/spare_mend.log

# the flow's final steps, and the files that sign-off and the own checks read;
# the netlist, chains and pins are release 1.1's
$(SPARE)/final.gds: $(SPARE)/5_route.odb
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE)/5_route.odb $(SPARE_RESULTS)/5_route.odb
	cp $(SPARE_FROM)/6_final.sdc $(SPARE_RESULTS)/5_route.sdc
	$(SPARE_FINAL) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cd $(SPARE_RESULTS) && cp 6_final.odb 6_final.sdc $(SPARE)/ && cp 6_final.def $(SPARE)/final.def && cp 6_final.v $(SPARE)/final.v
	cp $(SPARE_FROM)/scan_chains.txt $(SPARE_FROM)/east_pins.txt $(SPARE_FROM)/2_floorplan.def $(SPARE_FROM)/synth.v $(SPARE)/
	cp $(SPARE_RESULTS)/6_final.gds $@

# the whole block with the spare cells in red
csc-spare-picture: $(SPARE)/final.gds
	$(PYTHON) -B eco/eco_map.py --def $(SPARE)/final.def --start $(SPARE_FROM)/final.def \
		--lef $(DOPPLER_LEFS) --out $(SPARE)/eco_map.ppm
	convert $(SPARE)/eco_map.ppm -colors 32 PNG8:runs/csc_spare.png

# $(call base_eco_checks,NAME,LAYOUT,RTL,NETLIST,SOURCES): the own checks of a
# revision made from csc_doppler's layout, on the patched copy that gives its
# function and on the floorplan and placement of release 1.0
define base_eco_checks
$(MAKE) --no-print-directory FLOW_BUILD=$(2) CHECK_BUILD=$(BUILD)/checks_$(1) \
	CHECK_PARASITICS=$(BUILD)/signoff/$(1)/parasitics EAST_PINS=signoff/csc_east_pins.txt \
	RTL_FILES="$(3)" XPROP_NETLIST=$(4) BENCH_DIR=$(5)/tb BENCH_FILES="$(patsubst tb/%,$(5)/tb/%,$(BENCH_FILES))" \
	BENCH_PLUSARGS=+cases=$(5)/tests/cases \
	UTIL_STAGES="--stage floorplan $(BUILD)/csc/2_floorplan.def --stage placed $(BUILD)/csc/3_place.def --stage final $(2)/final.def"
endef

# $(call run_checks,NAME,COMMAND): each own check and bad case, every one run
define run_checks
@failed=""; \
for check in $(OWN_CHECKS) $(DOPPLER_CHECK_BAD_CASES); do \
	echo "== $$check $(1)"; \
	$(2) $$check || failed="$$failed $$check"; \
done; \
[ -z "$$failed" ] || { echo "$(1) own checks failed:$$failed"; exit 1; }
endef

SPARE_CHECKS = $(call base_eco_checks,csc_spare,$(SPARE),$(DOPPLER_RTL),$(DOPPLER_NETLIST),$(DOPPLER_SRC))

.PHONY: csc-spare-own-checks
# the layout is built first (make csc-spare-layout)
csc-spare-own-checks:
	@test -f $(SPARE)/final.gds || { echo "csc_spare: no layout, run make csc-spare-layout"; exit 1; }
	$(call run_checks,csc_spare,$(SPARE_CHECKS))
