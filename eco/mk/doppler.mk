# synthesis of the patched copy
DOPPLER_RTL := $(patsubst rtl/%,$(DOPPLER_SRC)/rtl/%,$(RTL_FILES))
DOPPLER_NETLIST := $(DOPPLER_BUILD)/synth.v
DOPPLER_PATCH := $(DOPPLER_BUILD)/patch.tcl

.PHONY: doppler-synth doppler-patch
doppler-synth: $(DOPPLER_SRC)/done
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DOPPLER_BUILD) RTL_FILES="$(DOPPLER_RTL)"

# the patch is the difference between the release's netlist and the patched one
doppler-patch: doppler-synth $(SYNTH_DIR)/synth.v
	@mkdir -p $(DOPPLER_BUILD)
	$(PYTHON) -B scripts/eco_patch.py $(SYNTH_DIR)/synth.v $(DOPPLER_NETLIST) $(DOPPLER_PATCH).$$$$ \
		&& if cmp -s $(DOPPLER_PATCH).$$$$ $(DOPPLER_PATCH); then rm $(DOPPLER_PATCH).$$$$; \
		else mv $(DOPPLER_PATCH).$$$$ $(DOPPLER_PATCH); fi

# The ECO of one released revision: its routed database brought to the
# patched netlist by eco/doppler.tcl, then the flow's final steps on it.
DOPPLER_REVISIONS := csc csc_narrow
# Loads of a new net farther than this from their driver move behind a
# strong buffer (0: none). The narrow revision's new cells lie about twice as
# far from their targets as the base's, which left slew misses there.
DOPPLER_LONG_NET_csc := 0
DOPPLER_LONG_NET_csc_narrow := 150
# Grouped placement (a window in um) and pin-access weighing (um for each
# wire shape over a site) are off on both revisions (0). On the narrow
# revision they brought the rerouted nets under the goal but put the new
# registers too far from their clock gates for the clock skew target
# (runs/doppler_eco.rst).
DOPPLER_GROUP_WINDOW_csc := 0
DOPPLER_GROUP_WINDOW_csc_narrow := 0
DOPPLER_PIN_ACCESS_csc := 0
DOPPLER_PIN_ACCESS_csc_narrow := 0
DOPPLER_CONFIG_csc = $(FLOW_CONFIG)
DOPPLER_CONFIG_csc_narrow = $(NARROW_CONFIG)
DOPPLER_FAST_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
DOPPLER_ECO_ENV = LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(DOPPLER_FAST_LIBS)" FASTROUTE_TCL=flow/fastroute.tcl \
	MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	ECO_PATCH=$(abspath $(DOPPLER_PATCH)) ECO_HOLD_MARGIN=0.1 ECO_CLOCK_REACH=40 ECO_CLOCK_BUFFER=sg13g2_buf_8 \
	ECO_CLOCK_GROUP=100 ECO_WEAK_CLOCK_DRIVERS=sg13g2_buf_1

define doppler_revision
$(1)_DOPPLER := $(abspath $(BUILD))/$(1)_doppler
$(1)_DOPPLER_RESULTS = $$($(1)_DOPPLER)/flow/results/ihp-sg13g2/$(DESIGN)/doppler
$(1)_DOPPLER_MAKE = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(DOPPLER_CONFIG_$(1)) WORK_HOME=$$($(1)_DOPPLER)/flow NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL)) CSC_BUILD=$$($(1)_DOPPLER) FLOW_VARIANT=doppler \
	SYNTH_NETLIST_FILES=$(abspath $(DOPPLER_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: $(1)-doppler $(1)-doppler-layout
$(1)-doppler: $(1)-doppler-layout

# the released routed database, the patch, the script and its settings
# decide the result, settings given on make's command line included; the
# released layout is built first where it is missing
$$($(1)_DOPPLER)/eco.sum: doppler-patch flow-force $(abspath $(BUILD))/$(1)/final.gds
	@mkdir -p $$(@D)
	@{ cat $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.sdc $(BUILD)/$(1)/scan_chains.txt $(DOPPLER_PATCH) \
		eco/doppler.tcl mk/doppler.mk flow/fastroute.tcl tools/tools.mk; \
		echo '$(DOPPLER_ECO_ENV) $(DOPPLER_LONG_NET_$(1)) $(DOPPLER_GROUP_WINDOW_$(1)) $(DOPPLER_PIN_ACCESS_$(1))'; \
		echo '$(FLOW_THREADS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) doppler: ECO inputs changed"; fi

$$($(1)_DOPPLER)/5_route.odb: $$($(1)_DOPPLER)/eco.sum
	$(DOPPLER_ECO_ENV) ECO_START=$(BUILD)/$(1)/6_final.odb ECO_SDC=$(BUILD)/$(1)/6_final.sdc \
		ECO_CHAINS_IN=$(BUILD)/$(1)/scan_chains.txt ECO_CHAINS_OUT=$$($(1)_DOPPLER)/scan_chains.txt \
		ECO_OUT=$$($(1)_DOPPLER) ECO_FREE_RADIUS=10 ECO_LONG_NET=$(DOPPLER_LONG_NET_$(1)) \
		ECO_GROUP_WINDOW=$(DOPPLER_GROUP_WINDOW_$(1)) ECO_GROUP_ROOM=1.0 \
		ECO_PIN_ACCESS=$(DOPPLER_PIN_ACCESS_$(1)) ECO_PIN_ACCESS_REACH=60 \
		nice $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit eco/doppler.tcl > $$($(1)_DOPPLER)/eco.log 2>&1 \
		|| { tail -20 $$($(1)_DOPPLER)/eco.log; exit 1; }
	grep "^eco:" $$($(1)_DOPPLER)/eco.log

# final database, DEF, netlist and GDS under the names that sign-off reads
$$($(1)_DOPPLER)/final.gds: $$($(1)_DOPPLER)/5_route.odb
	mkdir -p $$($(1)_DOPPLER_RESULTS)
	cp $$($(1)_DOPPLER)/5_route.odb $$($(1)_DOPPLER_RESULTS)/5_route.odb
	cp $(BUILD)/$(1)/6_final.sdc $$($(1)_DOPPLER_RESULTS)/5_route.sdc
	$$($(1)_DOPPLER_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $$($(1)_DOPPLER_RESULTS)/6_final.odb $$($(1)_DOPPLER_RESULTS)/6_final.sdc $$($(1)_DOPPLER)/
	cp $$($(1)_DOPPLER_RESULTS)/6_final.def $$($(1)_DOPPLER)/final.def
	cp $$($(1)_DOPPLER_RESULTS)/6_final.v $$($(1)_DOPPLER)/final.v
	cp $(BUILD)/$(1)/east_pins.txt $(BUILD)/$(1)/2_floorplan.def $$($(1)_DOPPLER)/
	cp $(DOPPLER_NETLIST) $$($(1)_DOPPLER)/synth.v
	cp $$($(1)_DOPPLER_RESULTS)/6_final.gds $$@

$(1)-doppler-layout: $$($(1)_DOPPLER)/final.gds
endef
$(foreach revision,$(DOPPLER_REVISIONS),$(eval $(call doppler_revision,$(revision))))

# The start cells that the ECO removed, the tie cells of the outputs that
# now carry data, as the [frozen] exceptions of the revision's configuration.
# Filler cells that give way to new cells are not counted as changes.
define doppler_frozen_record
.PHONY: $(1)-doppler-frozen-record
$(1)-doppler-frozen-record: $$($(1)_DOPPLER)/final.gds
	{ echo "# generated: eco/doppler.tcl lists the start cells that the ECO removes, and make $(1)-doppler-frozen-record writes this file"; \
		echo "[frozen]"; \
		echo 'start = "$$$$release/final.def"'; \
		echo 'keep = ["pins", "pin_order", "outline", "placement"]'; \
		echo 'reason = "the ECO removes the tie cells of dop_tdata[54:42], which now carry the record fields"'; \
		echo "except = ["; \
		awk '$$$$1 == "removed" { printf "  \"%s\",\n", $$$$2 }' $$($(1)_DOPPLER)/eco_changes.txt; \
		echo "]"; } > signoff/$(1)_doppler_frozen.toml
endef
$(foreach revision,$(DOPPLER_REVISIONS),$(eval $(call doppler_frozen_record,$(revision))))

# the changed area of each ECO layout, with the added cells in red
DOPPLER_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
define doppler_picture
.PHONY: $(1)-doppler-picture
$(1)-doppler-picture: $$($(1)_DOPPLER)/final.gds
	$(PYTHON) -B eco/eco_map.py --def $$($(1)_DOPPLER)/final.def --start $(BUILD)/$(1)/final.def \
		--lef $(DOPPLER_LEFS) --out $$($(1)_DOPPLER)/eco_map.ppm
	convert $$($(1)_DOPPLER)/eco_map.ppm -colors 32 PNG8:runs/$(1)_doppler_eco.png
endef
$(foreach revision,$(DOPPLER_REVISIONS),$(eval $(call doppler_picture,$(revision))))

# the nets that the ECO added or whose wires it changed, against its release
define doppler_net_changes
.PHONY: $(1)-doppler-net-changes
$(1)-doppler-net-changes: $$($(1)_DOPPLER)/final.gds
	$(PYTHON) -B scripts/net_changes.py $(BUILD)/$(1)/final.def $$($(1)_DOPPLER)/final.def
endef
$(foreach revision,$(DOPPLER_REVISIONS),$(eval $(call doppler_net_changes,$(revision))))

# The own checks of an ECO revision: its final layout, chains and netlist,
# the patched sources and bench, the floorplan and placement of its release.
DOPPLER_BENCH_FILES = $(patsubst tb/%,$(DOPPLER_SRC)/tb/%,$(BENCH_FILES))
DOPPLER_PIN_OPTIONS_csc :=
DOPPLER_PIN_OPTIONS_csc_narrow = --base-def $(BUILD)/csc/final.def
DOPPLER_UTIL_OPTIONS_csc :=
DOPPLER_UTIL_OPTIONS_csc_narrow = --target $(NARROW_UTILIZATION) --range 0.5 0.5 --cells-from $(BUILD)/csc/2_floorplan.def
DOPPLER_CHECK_BAD_CASES := check-scan-bad check-gating-bad check-util-bad check-pins-bad

define doppler_checks
$(1)_DOPPLER_CHECKS = $(MAKE) --no-print-directory FLOW_BUILD=$$($(1)_DOPPLER) CHECK_BUILD=$(BUILD)/checks_$(1)_doppler \
	CHECK_PARASITICS=$(BUILD)/signoff/$(1)_doppler/parasitics EAST_PINS=signoff/$(1)_east_pins.txt \
	RTL_FILES="$(DOPPLER_RTL)" XPROP_NETLIST=$(DOPPLER_NETLIST) BENCH_DIR=$(DOPPLER_SRC)/tb \
	BENCH_FILES="$(DOPPLER_BENCH_FILES)" BENCH_PLUSARGS=+cases=$(DOPPLER_SRC)/tests/cases \
	UTIL_STAGES="--stage floorplan $(BUILD)/$(1)/2_floorplan.def --stage placed $(BUILD)/$(1)/3_place.def \
		--stage final $$($(1)_DOPPLER)/final.def" \
	UTIL_OPTIONS="$$(DOPPLER_UTIL_OPTIONS_$(1))" PIN_OPTIONS="$$(DOPPLER_PIN_OPTIONS_$(1))"

.PHONY: $(1)-doppler-own-checks
# the layout is built first (make $(1)-doppler-layout), not here, since two
# revisions' checks run side by side in a whole sign-off
$(1)-doppler-own-checks:
	@test -f $$($(1)_DOPPLER)/final.gds || { echo "$(1)_doppler: no layout, run make $(1)-doppler-layout"; exit 1; }
	@failed=""; \
	for check in $$(OWN_CHECKS) $(DOPPLER_CHECK_BAD_CASES); do \
		echo "== $$$$check $(1)_doppler"; \
		$$($(1)_DOPPLER_CHECKS) $$$$check || failed="$$$$failed $$$$check"; \
	done; \
	[ -z "$$$$failed" ] || { echo "$(1)_doppler own checks failed:$$$$failed"; exit 1; }
endef
$(foreach revision,$(DOPPLER_REVISIONS),$(eval $(call doppler_checks,$(revision))))

