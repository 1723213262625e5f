NARROW := $(DESIGN)_narrow
NARROW_BUILD := $(abspath $(BUILD))/$(NARROW)
NARROW_WORK := $(NARROW_BUILD)/flow
NARROW_RESULTS := $(NARROW_WORK)/results/ihp-sg13g2/$(DESIGN)/narrow
NARROW_STAMPS := $(NARROW_BUILD)/stamps

# the base's settings and hooks with the revision's own, in a folder and variant of its own
NARROW_CONFIG := $(abspath eco/config.mk)
NARROW_ROUTE_ECO := $(abspath tools/route_eco_narrow.tcl)
NARROW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(NARROW_CONFIG) WORK_HOME=$(NARROW_WORK) CSC_BUILD=$(NARROW_BUILD) \
	FLOW_VARIANT=narrow CSC_ROUTE_ECO=$(NARROW_ROUTE_ECO)

NARROW_SETTINGS = CSC_EAST_STRIP_SHARE CSC_MACRO_HALO CSC_CHANNEL_DENSITY CSC_MOUTH_DENSITY \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER
NARROW_OUTLINE_ENV = $(foreach name,$(NARROW_SETTINGS),$(name)=$(shell sed -n 's/^export $(name) = //p' $(FLOW_CONFIG))) \
	LIB_FILES="$(SLOW_LIBS)" MAKE_TRACKS=flow/tracks.tcl PDN_TCL=flow/pdn.tcl \
	BASE_LAYOUT=$(FLOW_BUILD)/3_place.odb BASE_PIN_FILE=$(FLOW_BUILD)/east_pins.txt \
	CSC_PIN_FILE=$(NARROW_BUILD)/east_pins.txt OUTLINE_LAYOUT=$(NARROW_RESULTS)/2_floorplan.odb

.PHONY: narrow narrow-outline narrow-place narrow-cts narrow-grt narrow-route narrow-layout \
	narrow-picture narrow-east-pins-record narrow-congestion-map

narrow: narrow-layout
narrow-outline: $(NARROW_BUILD)/2_floorplan.def
narrow-place: $(NARROW_BUILD)/3_place.def
narrow-cts: $(NARROW_BUILD)/4_cts.def
narrow-grt: $(NARROW_BUILD)/5_1_grt.def
narrow-route: $(NARROW_BUILD)/5_route.def
narrow-layout: $(NARROW_BUILD)/final.gds

$(NARROW_STAMPS) $(NARROW_RESULTS):
	mkdir -p $@

# $(call narrow_step,STEP,PREVIOUS,INPUTS): reruns when the checksum of its inputs changes
define narrow_step
$(NARROW_STAMPS)/$(1).sum: $(NARROW_STAMPS)/$(2).sum flow-force | $(NARROW_STAMPS)
	@cat $(NARROW_STAMPS)/$(2).sum $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "narrow: $(1) inputs changed"; fi

$(NARROW_RESULTS)/$(1).odb: $(NARROW_STAMPS)/$(1).sum | $(NARROW_RESULTS)/$(2).odb
	$(NARROW_MAKE) do-$(1)
endef

# the base's placed database, cut to the narrow outline
$(NARROW_STAMPS)/2_floorplan.sum: $(FLOW_STAMPS)/3_5_place_dp.sum flow-force | $(NARROW_STAMPS)
	@cat $< eco/outline.tcl flow/pdn.tcl flow/tracks.tcl $(FLOW_CONFIG) $(NARROW_CONFIG) $(FLOW_BUILD)/scan_chains.txt | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "narrow: outline inputs changed"; fi

$(NARROW_RESULTS)/2_floorplan.odb: $(NARROW_STAMPS)/2_floorplan.sum | $(FLOW_BUILD)/3_place.def $(NARROW_RESULTS)
	mkdir -p $(NARROW_WORK)/logs
	$(NARROW_OUTLINE_ENV) nice $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit eco/outline.tcl \
		> $(NARROW_WORK)/logs/outline.log 2>&1 || { tail -20 $(NARROW_WORK)/logs/outline.log; exit 1; }
	grep "^outline:" $(NARROW_WORK)/logs/outline.log
	cp $(FLOW_BUILD)/3_place.sdc $(NARROW_RESULTS)/2_floorplan.sdc
	cp $(FLOW_BUILD)/scan_chains.txt $(NARROW_BUILD)/

$(NARROW_BUILD)/2_floorplan.def: $(NARROW_RESULTS)/2_floorplan.odb
	cp $(NARROW_RESULTS)/2_floorplan.odb $(NARROW_RESULTS)/2_floorplan.sdc $(NARROW_BUILD)/
	ODB_FILE=$(NARROW_BUILD)/2_floorplan.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

# placement anew with the base's hooks and chains
$(eval $(call narrow_step,3_1_place_gp_skip_io,2_floorplan,))
$(NARROW_RESULTS)/3_1_place_gp_skip_io.odb: | $(NARROW_BUILD)/2_floorplan.def
$(eval $(call narrow_step,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call narrow_step,3_3_place_gp,3_2_place_iop,flow/open_channels.tcl flow/port_buffer_sites.tcl flow/pin_buffer.tcl flow/capture_registers.tcl))
$(eval $(call narrow_step,3_4_place_resized,3_3_place_gp,))
$(eval $(call narrow_step,3_5_place_dp,3_4_place_resized,flow/place_repair.tcl flow/lane_channels.tcl eco/place_repair.tcl))

$(NARROW_BUILD)/3_place.def: $(NARROW_RESULTS)/3_5_place_dp.odb
	$(NARROW_MAKE) do-3_place do-3_place.sdc
	cp $(NARROW_RESULTS)/3_place.odb $(NARROW_RESULTS)/3_place.sdc $(NARROW_BUILD)/
	ODB_FILE=$(NARROW_BUILD)/3_place.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(NARROW_BUILD)/3_place.odb VERILOG_FILE=$(NARROW_BUILD)/placed.v \
		$(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_verilog.tcl

# clock tree, routing and fill
$(eval $(call narrow_step,4_1_cts,3_5_place_dp,flow/cts_root.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/port_buffer_sites.tcl flow/pin_buffer.tcl flow/modes.tcl flow/macro_clock.tcl tools/tools.mk))
$(NARROW_RESULTS)/4_1_cts.odb: | $(NARROW_BUILD)/3_place.def
$(eval $(call narrow_step,5_1_grt,4_1_cts,flow/route_guard.tcl eco/route_strip.tcl))
$(NARROW_RESULTS)/5_1_grt.odb: | $(NARROW_BUILD)/4_cts.def
$(eval $(call narrow_step,5_2_route,5_1_grt,$(NARROW_ROUTE_ECO)))
$(eval $(call narrow_step,5_3_fillcell,5_2_route,))

$(NARROW_BUILD)/4_cts.def: $(NARROW_RESULTS)/4_1_cts.odb
	$(NARROW_MAKE) do-4_cts
	cp $(NARROW_RESULTS)/4_cts.odb $(NARROW_RESULTS)/4_cts.sdc $(NARROW_BUILD)/
	ODB_FILE=$(NARROW_BUILD)/4_cts.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(NARROW_BUILD)/5_1_grt.def: $(NARROW_RESULTS)/5_1_grt.odb
	cp $(NARROW_RESULTS)/5_1_grt.odb $(NARROW_RESULTS)/5_1_grt.sdc $(NARROW_BUILD)/
	ODB_FILE=$(NARROW_BUILD)/5_1_grt.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(NARROW_BUILD)/5_route.def: $(NARROW_RESULTS)/5_3_fillcell.odb | $(NARROW_BUILD)/5_1_grt.def
	$(NARROW_MAKE) do-5_route do-5_route.sdc
	cp $(NARROW_RESULTS)/5_route.odb $(NARROW_RESULTS)/5_route.sdc $(NARROW_BUILD)/
	ODB_FILE=$(NARROW_BUILD)/5_route.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

# final database, DEF, netlist and GDS under the names that sign-off reads
$(NARROW_BUILD)/final.gds: $(NARROW_BUILD)/5_route.def
	$(NARROW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(NARROW_RESULTS)/6_final.odb $(NARROW_RESULTS)/6_final.sdc $(NARROW_BUILD)/
	cp $(NARROW_RESULTS)/6_final.def $(NARROW_BUILD)/final.def
	cp $(NARROW_RESULTS)/6_final.v $(NARROW_BUILD)/final.v
	cp $(NARROW_RESULTS)/6_final.gds $@

narrow-picture: $(NARROW_BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(NARROW_BUILD)/final.def PICTURE=runs/$(NARROW)_routed.png \
		openroad -exit flow/route_picture.tcl
	convert runs/$(NARROW)_routed.png -colors 64 PNG8:runs/$(NARROW)_routed.png

narrow-east-pins-record: $(NARROW_BUILD)/2_floorplan.def
	{ echo "# generated: the narrowing step (eco/outline.tcl) writes this record, and make narrow-east-pins-record copies it here"; \
		cat $(NARROW_BUILD)/east_pins.txt; } > signoff/$(NARROW)_east_pins.txt

# the final netlist against the RTL, as the base's placed netlist is proved
narrow-equivalence: $(NARROW_BUILD)/final.gds $(SYNTH_DIR)/synth.v
	$(call prove_equal,$(NARROW_BUILD)/equivalence,$(NARROW_BUILD)/final.v,$(SYNTH_DIR)/synth/hints,$(LANES),scan)

# the same netlist with the gate in front of the rx_tready flop swapped must fail
narrow-equivalence-bad: $(NARROW_BUILD)/final.gds $(SYNTH_DIR)/synth.v
	mkdir -p $(NARROW_BUILD)/cases
	tclsh tests/cases/equivalence_swapped_gate.tcl < $(NARROW_BUILD)/final.v > $(NARROW_BUILD)/cases/swapped_gate.v
	$(call prove_equal,$(NARROW_BUILD)/equivalence_bad,$(NARROW_BUILD)/cases/swapped_gate.v,$(SYNTH_DIR)/synth/hints,$(LANES),scan,different)

# floorplan rules of the revision on its placed design; the chirp channel
# holds the Doppler output stage here, so its density is reported, not capped
NARROW_FLOORPLAN_CHECK = $(PYTHON) -B scripts/check_floorplan.py --config flow/config.mk \
	--chains $(NARROW_BUILD)/scan_chains.txt --east-pins $(NARROW_BUILD)/east_pins.txt \
	--floorplan-def $(NARROW_BUILD)/2_floorplan.def --floorplan-cells $(FLOW_BUILD)/2_floorplan.def \
	--utilization $(NARROW_UTILIZATION) --floorplan-range 0.5 0.5 --uncapped u_chirp0

# the base's outline over the free area of the narrowed core
NARROW_UTILIZATION := 55

narrow-check-floorplan: $(NARROW_BUILD)/3_place.def
	$(NARROW_FLOORPLAN_CHECK) --def $< --base-def $(FLOW_BUILD)/3_place.def

# a turned bank must fail on orientation, and the base taken for the revision on its outline
narrow-check-floorplan-bad: $(NARROW_BUILD)/3_place.def
	mkdir -p $(NARROW_BUILD)/cases
	sed -f tests/cases/rotated_macro.sed $< > $(NARROW_BUILD)/cases/rotated_macro.def
	! $(NARROW_FLOORPLAN_CHECK) --def $(NARROW_BUILD)/cases/rotated_macro.def --base-def $(FLOW_BUILD)/3_place.def \
		> $(NARROW_BUILD)/cases/rotated_macro.log
	grep "FAIL orientation" $(NARROW_BUILD)/cases/rotated_macro.log
	! $(NARROW_FLOORPLAN_CHECK) --def $(FLOW_BUILD)/3_place.def --base-def $(FLOW_BUILD)/3_place.def \
		> $(NARROW_BUILD)/cases/base_outline.log
	grep "FAIL outline" $(NARROW_BUILD)/cases/base_outline.log

# the own checks of the base, run on the revision's folder with its targets
NARROW_CHECKS = $(MAKE) --no-print-directory FLOW_BUILD=$(NARROW_BUILD) CHECK_BUILD=$(BUILD)/checks_narrow \
	CHECK_PARASITICS=$(BUILD)/signoff/$(NARROW)/parasitics \
	EAST_PINS=signoff/$(NARROW)_east_pins.txt \
	UTIL_OPTIONS="--target $(NARROW_UTILIZATION) --range 0.5 0.5 --cells-from $(FLOW_BUILD)/2_floorplan.def" \
	PIN_OPTIONS="--base-def $(FLOW_BUILD)/final.def"
NARROW_BAD_CASES := check-scan-bad check-gating-bad check-util-bad check-pins-bad

.PHONY: narrow-equivalence narrow-equivalence-bad narrow-check-floorplan narrow-check-floorplan-bad \
	narrow-own-checks signoff-narrow

narrow-own-checks: $(NARROW_BUILD)/final.gds
	@failed=""; \
	for check in narrow-check-floorplan narrow-check-floorplan-bad; do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in $(OWN_CHECKS) $(NARROW_BAD_CASES); do \
		echo "== $$check"; \
		$(NARROW_CHECKS) $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "narrow own checks failed:$$failed"; exit 1; }

# the revision's half of the whole sign-off: layout, proof, the command and the own checks
signoff-narrow: $(NARROW_BUILD)/final.gds
	signoff run signoff/$(NARROW).toml -D base=$(BUILD)/$(DESIGN) -D layout=$(BUILD)/$(NARROW) \
		--out $(BUILD)/signoff/$(NARROW); status=$$?; \
		$(MAKE) --no-print-directory narrow-equivalence; proof=$$?; \
		$(MAKE) --no-print-directory narrow-own-checks; checks=$$?; \
		[ $$status -eq 0 ] && [ $$proof -eq 0 ] && [ $$checks -eq 0 ]

# the global router's overflowing cells over the die, for the run records
narrow-congestion-map: $(NARROW_BUILD)/5_1_grt.def
	$(PYTHON) -B eco/congestion_map.py --def $(NARROW_BUILD)/3_place.def \
		--report $(NARROW_WORK)/reports/ihp-sg13g2/$(DESIGN)/narrow/congestion.rpt --out $(NARROW_BUILD)/congestion.ppm
	convert $(NARROW_BUILD)/congestion.ppm -colors 32 PNG8:runs/$(NARROW)_congestion.png
