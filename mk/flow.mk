FLOW_BUILD ?= $(abspath $(BUILD))/$(DESIGN)
FLOW_NETLIST ?= $(FLOW_BUILD)/synth.v
FLOW_SDC ?= constraints/$(DESIGN)_func.sdc
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(FLOW_BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
PYTHON ?= python3

# a fixed thread count, so that runs repeat
FLOW_THREADS := 4

FLOW_MAKE = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL)) CSC_BUILD=$(FLOW_BUILD) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	CSC_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" CSC_ROUTE_ECO=$(LAYOUT_ROUTE_ECO)

.PHONY: floorplan place layout-picture check-floorplan check-floorplan-bad flow-force

floorplan: $(FLOW_BUILD)/2_floorplan.def
place: $(FLOW_BUILD)/3_place.def

flow-force:

# The layout rules belong to the folders of the layouts built from
# synthesis, the base's and the speed grade's. The own checks of other
# revisions point FLOW_BUILD at their folders, whose rules live with them.
ifneq ($(filter $(FLOW_BUILD),$(abspath $(BUILD))/$(DESIGN) $(abspath $(BUILD))/csc_fast),)
# A step reruns when the checksum of its inputs changes. Each checksum file
# is rewritten only on a change, so its date moves with its content.
$(FLOW_STAMPS) $(FLOW_RESULTS):
	mkdir -p $@

# $(call flow_step,STEP,PREVIOUS,INPUTS)
define flow_step
$(FLOW_STAMPS)/$(1).sum: $(FLOW_STAMPS)/$(2).sum flow-force | $(FLOW_STAMPS)
	@cat $(FLOW_STAMPS)/$(2).sum $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi

$(FLOW_RESULTS)/$(1).odb: $(FLOW_STAMPS)/$(1).sum | $(FLOW_RESULTS)/$(2).odb
	$(FLOW_MAKE) do-$(1)
endef

$(FLOW_STAMPS)/1_synth.sum: flow-force | $(FLOW_STAMPS)
	@test -f $(FLOW_NETLIST) || { echo "flow: no netlist $(FLOW_NETLIST), run make synth"; exit 1; }
	@{ cat $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard constraints/*) $(FLOW_CONFIG); \
		echo "spares $(CSC_SPARE_CLUSTERS) macro clock $(CSC_MACRO_CLOCK_LEAD) capture $(CSC_CAPTURE_AT_PINS)"; \
		$(if $(CSC_OUTLINE_DEF),grep "^DIEAREA" $(CSC_OUTLINE_DEF);) \
		$(LAYOUT_TOOL) -version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: netlist or settings changed"; fi

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/1_synth.sum | $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

$(eval $(call flow_step,2_1_floorplan,1_synth,flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl))
$(eval $(call flow_step,2_2_floorplan_macro,2_1_floorplan,flow/macros.tcl))
$(eval $(call flow_step,2_3_floorplan_tapcell,2_2_floorplan_macro,))
$(eval $(call flow_step,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl))
$(eval $(call flow_step,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl flow/spare_cells.tcl))
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: | $(FLOW_BUILD)/2_floorplan.def
$(eval $(call flow_step,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call flow_step,3_3_place_gp,3_2_place_iop,flow/open_channels.tcl flow/port_buffer_sites.tcl flow/pin_buffer.tcl flow/capture_registers.tcl))
$(eval $(call flow_step,3_4_place_resized,3_3_place_gp,))
$(eval $(call flow_step,3_5_place_dp,3_4_place_resized,flow/place_repair.tcl flow/lane_channels.tcl))

# stage databases and their DEF
$(FLOW_BUILD)/2_floorplan.def: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(FLOW_MAKE) do-2_floorplan do-2_floorplan.sdc
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/
	ODB_FILE=$(FLOW_BUILD)/2_floorplan.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_BUILD)/3_place.def: $(FLOW_RESULTS)/3_5_place_dp.odb
	$(FLOW_MAKE) do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/
	ODB_FILE=$(FLOW_BUILD)/3_place.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(FLOW_BUILD)/3_place.odb VERILOG_FILE=$(FLOW_BUILD)/placed.v \
		$(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_verilog.tcl

$(eval $(call flow_step,4_1_cts,3_5_place_dp,flow/cts_root.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/port_buffer_sites.tcl flow/pin_buffer.tcl flow/modes.tcl flow/macro_clock.tcl tools/tools.mk))
$(FLOW_RESULTS)/4_1_cts.odb: | $(FLOW_BUILD)/3_place.def
$(eval $(call flow_step,5_1_grt,4_1_cts,flow/fastroute.tcl flow/route_guard.tcl))
$(FLOW_RESULTS)/5_1_grt.odb: | $(FLOW_BUILD)/4_cts.def
$(eval $(call flow_step,5_2_route,5_1_grt,$(LAYOUT_ROUTE_ECO)))
$(eval $(call flow_step,5_3_fillcell,5_2_route,))

$(FLOW_BUILD)/4_cts.def: $(FLOW_RESULTS)/4_1_cts.odb
	$(FLOW_MAKE) do-4_cts
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_BUILD)/
	ODB_FILE=$(FLOW_BUILD)/4_cts.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_BUILD)/5_1_grt.def: $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_BUILD)/
	ODB_FILE=$(FLOW_BUILD)/5_1_grt.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_BUILD)/5_route.def: $(FLOW_RESULTS)/5_3_fillcell.odb | $(FLOW_BUILD)/5_1_grt.def
	$(FLOW_MAKE) do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_BUILD)/
	ODB_FILE=$(FLOW_BUILD)/5_route.odb DEF_FILE=$@ $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

# final database, DEF, netlist and GDS, under the names that sign-off reads
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/5_route.def
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_BUILD)/
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/final.def
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.gds $@

endif

.PHONY: cts grt route layout route-picture congestion-picture
cts: $(FLOW_BUILD)/4_cts.def
grt: $(FLOW_BUILD)/5_1_grt.def
route: $(FLOW_BUILD)/5_route.def
layout: $(FLOW_BUILD)/final.gds

# the router draws no pictures, so the open tool does
layout-picture: $(FLOW_BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< PICTURE=runs/$(DESIGN)_placed.png \
		openroad -exit flow/picture.tcl
	convert runs/$(DESIGN)_placed.png -colors 64 PNG8:runs/$(DESIGN)_placed.png

route-picture: $(FLOW_BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FLOW_BUILD)/final.def PICTURE=runs/$(DESIGN)_routed.png \
		openroad -exit flow/route_picture.tcl
	convert runs/$(DESIGN)_routed.png -colors 64 PNG8:runs/$(DESIGN)_routed.png

# global-route congestion as the open tool's router sees it on the flow's
# database, over the capacity that the flow adjusts
congestion-picture: $(FLOW_BUILD)/5_1_grt.def
	QT_QPA_PLATFORM=offscreen GLOBAL_ROUTE_DEF=$< PICTURE=runs/$(DESIGN)_congestion.png \
		nice openroad -threads $(FLOW_THREADS) -exit flow/congestion_picture.tcl
	convert runs/$(DESIGN)_congestion.png -colors 64 PNG8:runs/$(DESIGN)_congestion.png

# floorplan and scan rules on the placed design
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	--chains $(FLOW_BUILD)/scan_chains.txt --east-pins $(FLOW_BUILD)/east_pins.txt

check-floorplan: $(FLOW_BUILD)/3_place.def
	$(FLOORPLAN_CHECK) --def $< --floorplan-def $(FLOW_BUILD)/2_floorplan.def

# A placed design with one bank turned must fail on orientation. Tied spare
# flops must pass the chain rule, and a spare cut into a chain must fail it.
check-floorplan-bad: $(FLOW_BUILD)/3_place.def
	mkdir -p $(FLOW_BUILD)/cases
	sed -f tests/cases/rotated_macro.sed $< > $(FLOW_BUILD)/cases/rotated_macro.def
	! $(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/cases/rotated_macro.def > $(FLOW_BUILD)/cases/rotated_macro.log
	grep "FAIL orientation" $(FLOW_BUILD)/cases/rotated_macro.log
	$(SPARE_CASES) --def $< $(FLOW_BUILD)/cases/spare_tied.def
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/cases/spare_tied.def > $(FLOW_BUILD)/cases/spare_tied.log; \
		grep "^floorplan check" $(FLOW_BUILD)/cases/spare_tied.log
	grep "^PASS scan chains: .*, 6 unused spare flops" $(FLOW_BUILD)/cases/spare_tied.log
	$(SPARE_CASES) --fault chain --def $< $(FLOW_BUILD)/cases/spare_chain.def
	! $(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/cases/spare_chain.def > $(FLOW_BUILD)/cases/spare_chain.log
	grep "^FAIL scan chains: .* partly live" $(FLOW_BUILD)/cases/spare_chain.log
