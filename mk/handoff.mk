HANDOFF_REVISIONS := csc csc_narrow csc_fast
HANDOFF_TOP := csc
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_BUILD = $(BUILD)/handoff

# sign-off's extraction of each corner
HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typ := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C

# constraints of each mode, read in order; the speed grade sets its core
# period ahead of the base's functional constraints, as its sign-off does
HANDOFF_SDC_func := constraints/$(HANDOFF_TOP)_func.sdc
HANDOFF_SDC_shift := constraints/$(HANDOFF_TOP)_shift.sdc
HANDOFF_SDC_csc_fast_func := constraints/csc_fast.sdc constraints/csc_func.sdc

# $(call handoff_sdc_files,REVISION,MODE)
handoff_sdc_files = $(or $(HANDOFF_SDC_$(1)_$(2)),$(HANDOFF_SDC_$(2)))

# read-back of the timing model and the abstract; with the constraints'
# driving cells the block's session drives each port's distributed net and
# the model only its pin's lumped capacitance, so the bound is looser than
# with a ramp on every input, which both read alike
HANDOFF_READBACK_AGREE_NS := 0.020
HANDOFF_READBACK_RAMP_NS := 0.07
HANDOFF_READBACK_RAMP_AGREE_NS := 0.008
HANDOFF_READBACK_MARGIN_UM := 40

.PHONY: handoff handoff-sta handoff-sta-bad handoff-excerpt-bad handoff-period-bad handoff-readback handoff-readback-bad \
	$(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-sta-,$(HANDOFF_REVISIONS)) \
	$(addprefix handoff-readback-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff-sta: $(addprefix handoff-sta-,$(HANDOFF_REVISIONS))
handoff-readback: $(addprefix handoff-readback-,$(HANDOFF_REVISIONS))

# $(call layout_session,SCRIPT,LOG)
define layout_session
nice $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# $(call standalone_sdc,FILE): no helper, no path of this machine, every port delay resolved
define standalone_sdc
! grep -n "source\|at_mean_arrival\|mean_clock_arrival\|/opt/\|$(CURDIR)" $(1) && \
	! grep "^set_\(input\|output\)_delay" $(1) | grep -v -- "-reference_pin" | head -5 | grep .
endef

# $(call sdc_periods,EXCERPT,SDC): each clock period of the sign-off excerpt
# must equal the one in the constraints; a missing figure reads as 0
define sdc_periods
awk 'FNR == NR && /^period_[a-z]+_ns / { signed[substr($$1, 8, length($$1) - 10)] = $$2 } \
	FNR != NR && /^create_clock / { for (i = 1; i < NF; i++) { if ($$i == "-name") name = $$(i + 1); if ($$i == "-period") period[name] = $$(i + 1) } } \
	END { for (clock in signed) { checked++; found = clock in period ? period[clock] " ns" : "none"; \
		if (found == "none" || period[clock] + 0 != signed[clock] + 0) { print "FAIL " clock ": " signed[clock] " ns signed off, " found " in the constraints"; failed = 1 } \
		else print "period of " clock ": " found } \
		exit failed || !checked }' $(1) $(2)
endef

# $(call sta_session,FOLDER,REVISION,MODE,CORNER,SPEF,LOG[,PORTS[,RAMP]]): a
# name that the session can't find is only a warning there, so it fails here
define sta_session
{ STA_FOLDER=$(1) STA_NAME=$(2) STA_TOP=$(HANDOFF_TOP) STA_MODE=$(3) STA_CORNER=$(4) STA_SPEF=$(5) $(if $(7),STA_PORTS=$(7)) \
	$(if $(8),STA_RAMP=$(8)) \
	nice sta -no_init -exit scripts/handoff_sta.tcl > $(6) 2>&1 || { tail -20 $(6); false; }; } && \
	! grep -i "not found\|^error" $(6) | head -5 | grep .
endef

# $(call model_session,FOLDER,REVISION,CORNER,DIR[,RAMP]): the timing model in
# its wrapper, beside the block's own session of DIR/block_CORNER.txt, or of
# DIR/block_ramp_CORNER.txt with a ramp
define model_session
{ MODEL_FOLDER=$(1) MODEL_NAME=$(2) MODEL_CORNER=$(3) MODEL_WRAPPER=$(4)/wrapper.v MODEL_TOP=$(HANDOFF_TOP)_readback \
	MODEL_BLOCK_PORTS=$(4)/block_$(if $(5),ramp_)$(3).txt MODEL_PORTS=$(4)/model_$(if $(5),ramp_)$(3).txt \
	$(if $(5),MODEL_RAMP=$(5)) nice sta -no_init -exit scripts/handoff_model.tcl > $(4)/model_$(if $(5),ramp_)$(3).log 2>&1 \
	|| { tail -20 $(4)/model_$(if $(5),ramp_)$(3).log; false; }; } && \
	! grep -i "not found\|^error" $(4)/model_$(if $(5),ramp_)$(3).log | head -5 | grep .
endef

# $(call compare_ports,DIR,CORNER[,ramp_])
define compare_ports
{ $(PYTHON) scripts/compare_ports.py --block $(1)/block_$(3)$(2).txt --model $(1)/model_$(3)$(2).txt \
	--agree $(if $(3),$(HANDOFF_READBACK_RAMP_AGREE_NS),$(HANDOFF_READBACK_AGREE_NS)) > $(1)/compare_$(3)$(2).txt \
	|| { grep -m20 "^FAIL" $(1)/compare_$(3)$(2).txt; false; }; } && \
	grep "^bound\|compared" $(1)/compare_$(3)$(2).txt
endef

# $(call floorplan_session,LEF,LIBERTY,DIR)
define floorplan_session
READBACK_LEF=$(1) READBACK_LIBERTY=$(2) READBACK_WRAPPER=$(3)/wrapper.v READBACK_TOP=$(HANDOFF_TOP)_readback \
	READBACK_MARGIN=$(HANDOFF_READBACK_MARGIN_UM) READBACK_OUT=$(3) \
	nice $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit scripts/handoff_floorplan.tcl > $(3)/floorplan.log 2>&1
endef

# GDS, abstract, timing views and parasitics per corner, netlist, resolved
# constraints per mode, sign-off excerpt and the east pin order, from the
# routed layout in $(BUILD)/REVISION and its sign-off in $(BUILD)/signoff/REVISION
define handoff_revision
handoff-$(1): HANDOFF_DIR = $(HANDOFF_BUILD)/$(1)
handoff-$(1): HANDOFF_LOGS = $(HANDOFF_BUILD)/logs/$(1)
handoff-$(1):
	@test -f $(BUILD)/$(1)/final.def || { echo "handoff: no routed layout in $(BUILD)/$(1)"; exit 1; }
	@test -f $(BUILD)/signoff/$(1)/report.json || { echo "handoff: no sign-off report in $(BUILD)/signoff/$(1)"; exit 1; }
	rm -rf $$(HANDOFF_DIR) $$(HANDOFF_LOGS)
	mkdir -p $$(HANDOFF_DIR) $$(HANDOFF_LOGS)
	cp $(BUILD)/$(1)/final.gds $$(HANDOFF_DIR)/$(1).gds

# the parasitics are sign-off's own, because the router's extraction with the
# same rules reads 2% more capacitance, and 91 ps of setup on the narrow layout
	$(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD)/signoff/$(1)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef $$(HANDOFF_DIR)/$(1)_$(corner).spef
	)

# the writer names the slow library in every driving cell once two corners
# are loaded, which a session at another corner can't find, so it goes
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_DEF=$(BUILD)/$(1)/final.def HANDOFF_SPEF=$$(HANDOFF_DIR)/$(1)_@CORNER@.spef \
		HANDOFF_CONSTRAINTS="$(call handoff_sdc_files,$(1),$(mode))" HANDOFF_OUT=$$(HANDOFF_LOGS)/$(mode).sdc \
		$$(call layout_session,scripts/handoff_sdc.tcl,$$(HANDOFF_LOGS)/sdc_$(mode).log)
	sed -e '/^#/d' -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' \
		$$(HANDOFF_LOGS)/$(mode).sdc > $$(HANDOFF_DIR)/$(1)_$(mode).sdc
	)
	$$(call standalone_sdc,$$(HANDOFF_DIR)/$(1)_func.sdc)
	$$(call standalone_sdc,$$(HANDOFF_DIR)/$(1)_shift.sdc)

	grep -v "^set_driving_cell" $$(HANDOFF_DIR)/$(1)_func.sdc > $$(HANDOFF_LOGS)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DEF=$(BUILD)/$(1)/final.def HANDOFF_NAME=$(1) HANDOFF_CORNER=$$$$corner \
		HANDOFF_SDC=$$(HANDOFF_LOGS)/views.sdc HANDOFF_OUT=$$(HANDOFF_DIR) \
		$$(call layout_session,scripts/handoff.tcl,$$(HANDOFF_LOGS)/views_$$$$corner.log); \
	done

	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/$(1)/report.json \
		--layout $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds > $$(HANDOFF_DIR)/$(1)_signoff.txt \
		|| { cat $$(HANDOFF_DIR)/$(1)_signoff.txt; exit 1; }
	head -3 $$(HANDOFF_DIR)/$(1)_signoff.txt

# clock periods as signed off
	$$(call sdc_periods,$$(HANDOFF_DIR)/$(1)_signoff.txt,$$(HANDOFF_DIR)/$(1)_func.sdc)
	ls -l $$(HANDOFF_DIR)

# setup at the slow corner and hold at the fast one, in a session each
handoff-sta-$(1): HANDOFF_DIR = $(HANDOFF_BUILD)/$(1)
handoff-sta-$(1): HANDOFF_LOGS = $(HANDOFF_BUILD)/logs/$(1)/sta
handoff-sta-$(1):
	@test -f $$(HANDOFF_DIR)/$(1).v || { echo "handoff: no hand-off of $(1), run make handoff-$(1)"; exit 1; }
	rm -rf $$(HANDOFF_LOGS)
	mkdir -p $$(HANDOFF_LOGS)
	$$(call sta_session,$$(HANDOFF_DIR),$(1),func,slow,$$(HANDOFF_DIR)/$(1)_slow.spef,$$(HANDOFF_LOGS)/func_slow.log)
	$$(call sta_session,$$(HANDOFF_DIR),$(1),func,fast,$$(HANDOFF_DIR)/$(1)_fast.spef,$$(HANDOFF_LOGS)/func_fast.log)
	$$(call sta_session,$$(HANDOFF_DIR),$(1),shift,slow,$$(HANDOFF_DIR)/$(1)_slow.spef,$$(HANDOFF_LOGS)/shift_slow.log)
	$$(call sta_session,$$(HANDOFF_DIR),$(1),shift,fast,$$(HANDOFF_DIR)/$(1)_fast.spef,$$(HANDOFF_LOGS)/shift_fast.log)
	grep -H "^worst slack\|^tns" $$(HANDOFF_LOGS)/*.log

# the timing model in a wrapper against the block's own session, setup at the
# slow corner and hold at the fast one, and the abstract in a top-level
# floorplan that routes every pin from outside the block; every comparison
# runs, each failure is listed, and the step fails at the end
handoff-readback-$(1): HANDOFF_DIR = $(HANDOFF_BUILD)/$(1)
handoff-readback-$(1): READBACK_DIR = $(HANDOFF_BUILD)/logs/$(1)/readback
handoff-readback-$(1):
	@test -f $$(HANDOFF_DIR)/$(1)_slow.lib || { echo "handoff: no hand-off of $(1), run make handoff-$(1)"; exit 1; }
	rm -rf $$(READBACK_DIR)
	mkdir -p $$(READBACK_DIR)
	$(PYTHON) scripts/readback_wrapper.py $$(HANDOFF_DIR)/$(1).v --block $(HANDOFF_TOP) --top $(HANDOFF_TOP)_readback \
		> $$(READBACK_DIR)/wrapper.v
	$(foreach corner,slow fast,$$(call sta_session,$$(HANDOFF_DIR),$(1),func,$(corner),$$(HANDOFF_DIR)/$(1)_$(corner).spef,$$(READBACK_DIR)/block_$(corner).log,$$(READBACK_DIR)/block_$(corner).txt)
	$$(call model_session,$$(HANDOFF_DIR),$(1),$(corner),$$(READBACK_DIR))
	$$(call compare_ports,$$(READBACK_DIR),$(corner)) || echo "driving cells, $(corner) corner" >> $$(READBACK_DIR)/failed.txt
	$$(call sta_session,$$(HANDOFF_DIR),$(1),func,$(corner),$$(HANDOFF_DIR)/$(1)_$(corner).spef,$$(READBACK_DIR)/block_ramp_$(corner).log,$$(READBACK_DIR)/block_ramp_$(corner).txt,$(HANDOFF_READBACK_RAMP_NS))
	$$(call model_session,$$(HANDOFF_DIR),$(1),$(corner),$$(READBACK_DIR),$(HANDOFF_READBACK_RAMP_NS))
	$$(call compare_ports,$$(READBACK_DIR),$(corner),ramp_) || echo "ramp, $(corner) corner" >> $$(READBACK_DIR)/failed.txt
	)
	{ $$(call floorplan_session,$$(HANDOFF_DIR)/$(1).lef,$$(HANDOFF_DIR)/$(1)_slow.lib,$$(READBACK_DIR)) \
		&& grep "^floorplan:" $$(READBACK_DIR)/floorplan.log; } \
		|| { tail -20 $$(READBACK_DIR)/floorplan.log; echo "abstract in a floorplan" >> $$(READBACK_DIR)/failed.txt; }
	@! { test -s $$(READBACK_DIR)/failed.txt && sed 's/^/read-back of $(1) failed: /' $$(READBACK_DIR)/failed.txt; }
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# distance from each port's pin to the farthest cell on its net in each
# revision's final layout, those beyond PORT_LIMIT_UM listed; a report, the
# read-back being the check that a long port net fails
PORT_LIMIT_UM ?= 50
.PHONY: port-distances
port-distances:
	@for revision in $(HANDOFF_REVISIONS); do \
		test -f $(BUILD)/$$revision/6_final.odb || { echo "port distances: no layout in $(BUILD)/$$revision"; exit 1; }; \
		echo "== $$revision"; \
		PORT_DB=$(BUILD)/$$revision/6_final.odb PORT_LIMIT_UM=$(PORT_LIMIT_UM) \
			$(LAYOUT_TOOL) -exit scripts/port_distances.tcl > $(BUILD)/$$revision/port_distances.log 2>&1 \
			|| { tail -5 $(BUILD)/$$revision/port_distances.log; exit 1; }; \
		grep "^port\|^ports\|^unread" $(BUILD)/$$revision/port_distances.log; \
	done

# constraints that still source the helper, or name a register that the
# netlist lacks, must fail the checks above
handoff-sta-bad: HANDOFF_DIR = $(HANDOFF_BUILD)/csc
handoff-sta-bad:
	@test -f $(HANDOFF_DIR)/csc.v || { echo "handoff: no hand-off of csc, run make handoff-csc"; exit 1; }
	rm -rf $(HANDOFF_BUILD)/cases
	mkdir -p $(HANDOFF_BUILD)/cases
	cp $(HANDOFF_DIR)/csc.v $(HANDOFF_BUILD)/cases/
	sed -e '1i source /opt/signoff/sdc.tcl' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' \
		$(HANDOFF_DIR)/csc_func.sdc > $(HANDOFF_BUILD)/cases/csc_func.sdc
	! { $(call standalone_sdc,$(HANDOFF_BUILD)/cases/csc_func.sdc); }
	sed 's/\(-reference_pin \[get_pins {\)[^}]*}/\1u_missing.flop\/CLK}/' \
		$(HANDOFF_DIR)/csc_func.sdc > $(HANDOFF_BUILD)/cases/csc_func.sdc
	$(call standalone_sdc,$(HANDOFF_BUILD)/cases/csc_func.sdc)
	! { $(call sta_session,$(HANDOFF_BUILD)/cases,csc,func,slow,$(HANDOFF_DIR)/csc_slow.spef,$(HANDOFF_BUILD)/cases/sta.log); }
	grep -m3 -i "not found" $(HANDOFF_BUILD)/cases/sta.log

# an excerpt of another layout's sign-off must fail
handoff-excerpt-bad:
	! $(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/csc/report.json \
		--layout $(BUILD)/csc/east_pins.txt > /dev/null

# the speed grade's functional constraints with the base's core period must
# fail against its sign-off
handoff-period-bad: HANDOFF_DIR = $(HANDOFF_BUILD)/csc_fast
handoff-period-bad:
	@test -f $(HANDOFF_DIR)/csc_fast_signoff.txt || { echo "handoff: no hand-off of csc_fast, run make handoff-csc_fast"; exit 1; }
	mkdir -p $(HANDOFF_BUILD)/cases/period
	sed 's/^\(create_clock -name clk -period\) [0-9.]*/\1 8.695000/' $(HANDOFF_DIR)/csc_fast_func.sdc \
		> $(HANDOFF_BUILD)/cases/period/csc_fast_func.sdc
	! $(call sdc_periods,$(HANDOFF_DIR)/csc_fast_signoff.txt,$(HANDOFF_BUILD)/cases/period/csc_fast_func.sdc)

# a model with a check that the constraints do not make (the fabric reset's
# checks moved from hclk to clk), and an abstract with a pin buried inside
# the block, must fail the read-back; HANDOFF_BAD picks the revision
HANDOFF_BAD ?= csc
handoff-readback-bad: HANDOFF_DIR = $(HANDOFF_BUILD)/$(HANDOFF_BAD)
handoff-readback-bad: READBACK_DIR = $(HANDOFF_BUILD)/logs/$(HANDOFF_BAD)/readback
handoff-readback-bad: CASES = $(HANDOFF_BUILD)/cases/readback
handoff-readback-bad:
	@test -f $(READBACK_DIR)/block_slow.txt || { echo "handoff: no read-back of $(HANDOFF_BAD), run make handoff-readback-$(HANDOFF_BAD)"; exit 1; }
	rm -rf $(CASES)
	mkdir -p $(CASES)
	cp $(HANDOFF_DIR)/$(HANDOFF_BAD)_func.sdc $(READBACK_DIR)/wrapper.v $(READBACK_DIR)/block_slow.txt \
		$(READBACK_DIR)/block_ramp_slow.txt $(CASES)/
	sed -f tests/cases/model_reset_check.sed $(HANDOFF_DIR)/$(HANDOFF_BAD)_slow.lib > $(CASES)/$(HANDOFF_BAD)_slow.lib
	$(call model_session,$(CASES),$(HANDOFF_BAD),slow,$(CASES))
	! { $(call compare_ports,$(CASES),slow); }
	grep -m3 "^FAIL" $(CASES)/compare_slow.txt
	$(call model_session,$(CASES),$(HANDOFF_BAD),slow,$(CASES),$(HANDOFF_READBACK_RAMP_NS))
	! { $(call compare_ports,$(CASES),slow,ramp_); }
	grep -m3 "^FAIL" $(CASES)/compare_ramp_slow.txt
	sed -f tests/cases/lef_buried_pin.sed $(HANDOFF_DIR)/$(HANDOFF_BAD).lef > $(CASES)/$(HANDOFF_BAD).lef
	! $(call floorplan_session,$(CASES)/$(HANDOFF_BAD).lef,$(HANDOFF_DIR)/$(HANDOFF_BAD)_slow.lib,$(CASES))
	grep -m2 "ERROR\|^FAIL" $(CASES)/floorplan.log
