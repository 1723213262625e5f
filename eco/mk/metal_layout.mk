# Metal-only ECO: release 1.2's change built from the spare cells of
# csc_spare's routed database by eco/metal.tcl, in metal and vias alone
METAL := $(abspath $(BUILD))/csc_metal
METAL_RESULTS = $(METAL)/flow/results/ihp-sg13g2/$(DESIGN)/metal
METAL_FINAL = $(csc_DOPPLER_MAKE) WORK_HOME=$(METAL)/flow CSC_BUILD=$(METAL) FLOW_VARIANT=metal \
	SYNTH_NETLIST_FILES=$(abspath $(METAL_BUILD))/synth.v
# Route: the touched nets alone, from their own wires, every other wire of
# the block held, up to Metal5, the nets of the patch (tie nets aside) on
# Metal4 and Metal5 but at their pins; on Metal3 and below they found no room
# (runs/metal_1.rst, runs/metal_2.rst)
METAL_ROUTE := held
METAL_TOP_LAYER := Metal5
METAL_LAYER_ADJUST :=
METAL_NET_LAYERS := Metal4-Metal5
# goal: the spares that the patch takes, 11 gates and 2 flops
METAL_MAX_SPARES := 13

.PHONY: csc-metal-layout
csc-metal-layout: $(METAL)/final.gds

# spare.mk, which sets SPARE, is read after this file, so the prerequisite
# names csc_spare's folder itself
$(METAL)/metal.sum: flow-force $(abspath $(BUILD))/csc_spare/final.gds
	@mkdir -p $(@D)
	@{ cat $(SPARE)/6_final.odb $(SPARE)/scan_chains.txt $(METAL_PATCH) eco/metal.tcl eco/hold.tcl mk/metal_layout.mk \
		flow/fastroute.tcl tools/tools.mk; echo '$(DOPPLER_ECO_ENV) $(METAL_ROUTE) $(METAL_TOP_LAYER) $(METAL_LAYER_ADJUST) $(METAL_NET_LAYERS) $(METAL_MAX_SPARES) $(FLOW_THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "csc_metal: inputs changed"; fi

$(METAL)/5_route.odb: $(METAL)/metal.sum
	$(DOPPLER_ECO_ENV) ECO_START=$(SPARE)/6_final.odb ECO_OUT=$(METAL) ECO_PATCH=$(abspath $(METAL_PATCH)) \
		ECO_CHAINS_IN=$(SPARE)/scan_chains.txt ECO_CHAINS_OUT=$(METAL)/scan_chains.txt ECO_TOP_LAYER=$(METAL_TOP_LAYER) ECO_MAX_SPARES=$(METAL_MAX_SPARES) \
		ECO_ROUTE=$(METAL_ROUTE) ECO_LAYER_ADJUST="$(METAL_LAYER_ADJUST)" ECO_NET_LAYERS=$(METAL_NET_LAYERS) \
		nice $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit eco/metal.tcl > $(METAL)/metal.log 2>&1 \
		|| { tail -20 $(METAL)/metal.log; exit 1; }
	grep "^metal:" $(METAL)/metal.log

$(METAL)/final.gds: $(METAL)/5_route.odb | metal-synth
	mkdir -p $(METAL_RESULTS)
	cp $(METAL)/5_route.odb $(METAL_RESULTS)/5_route.odb
	cp $(SPARE)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_FINAL) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cd $(METAL_RESULTS) && cp 6_final.odb 6_final.sdc $(METAL)/ && cp 6_final.def $(METAL)/final.def && cp 6_final.v $(METAL)/final.v
	cp $(SPARE)/east_pins.txt $(SPARE)/2_floorplan.def $(METAL)/
	cp $(METAL_BUILD)/synth.v $(METAL)/synth.v
	cp $(METAL_RESULTS)/6_final.gds $@

METAL_CHECKS = $(call base_eco_checks,csc_metal,$(METAL),$(METAL_RTL),$(METAL_BUILD)/synth.v,$(METAL_SRC))

.PHONY: csc-metal-own-checks
# the layout is built first (make csc-metal-layout)
csc-metal-own-checks:
	@test -f $(METAL)/final.gds || { echo "csc_metal: no layout, run make csc-metal-layout"; exit 1; }
	$(call run_checks,csc_metal,$(METAL_CHECKS))

# synthesis of the patched copy
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

.PHONY: metal-synth metal-model-test
metal-synth: $(METAL_SRC)/done
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)"

# the changed area: the changed nets' wiring by layer, the wiring taken off
# and the spares taken into use; METAL is set later in the read order, so
# the prerequisite names the folder itself
.PHONY: csc-metal-picture
csc-metal-picture: $(abspath $(BUILD))/csc_metal/final.gds
	$(PYTHON) -B eco/metal_map.py --def $(METAL)/final.def --start $(SPARE)/final.def --changes $(METAL)/metal_changes.txt \
		--lef $(DOPPLER_LEFS) --out $(METAL)/metal_map.ppm
	convert $(METAL)/metal_map.ppm -colors 32 PNG8:runs/csc_metal.png
