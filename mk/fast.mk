# Speed grade csc_fast: release 1.2's function with clk at 125 MHz, built
# again from synthesis on the base's outline, pins and floorplan rules. Its
# RTL is release 1.2's patched copy, and its constraints are the base's with
# the grade's core period set ahead of them.
FAST := $(abspath $(BUILD))/csc_fast
FAST_BUILD := $(BUILD)/fast
FAST_SDC := $(FAST_BUILD)/func.sdc
FAST_SDC_FILES := constraints/csc_fast.sdc constraints/csc_func.sdc
# the base's outline; the tapeout database takes its spares from placement
# on, and the registers that capture each macro's read data stand beside its
# pins and are clocked no earlier than the macro
FAST_OUTLINE := $(abspath $(BUILD))/$(DESIGN)/2_floorplan.def
FAST_FLOW_VARS := CSC_OUTLINE_DEF=$(FAST_OUTLINE) CSC_SPARE_CLUSTERS=1 CSC_MACRO_CLOCK_LEAD=1 \
	CSC_CAPTURE_AT_PINS=1

.PHONY: fast-synth csc-fast-layout csc-fast-place csc-fast-cts csc-fast-grt fast-force
fast-force:

# the tools take one constraints file, so the two are joined
$(FAST_SDC): fast-force
	@mkdir -p $(@D)
	@cat $(FAST_SDC_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "csc_fast: constraints changed"; fi

# the metal fragment is read after this one, so its copy is named by path
fast-synth: $(BUILD)/metal/src/done $(FAST_SDC) $(FAST_OUTLINE)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FAST_BUILD) RTL_FILES="$(METAL_RTL)" SYNTH_SDC=$(FAST_SDC)

FAST_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(FAST) FLOW_NETLIST=$(FAST_BUILD)/synth.v \
	FLOW_SDC=$(FAST_SDC) $(FAST_FLOW_VARS)

csc-fast-place: fast-synth
	$(FAST_FLOW) place
csc-fast-cts: fast-synth
	$(FAST_FLOW) cts
csc-fast-grt: fast-synth
	$(FAST_FLOW) grt
csc-fast-layout: fast-synth
	$(FAST_FLOW) layout
	cp $(FAST_BUILD)/synth.v $(FAST)/synth.v

# the router draws no pictures, so the open tool does
.PHONY: csc-fast-picture
csc-fast-picture:
	@test -f $(FAST)/final.def || { echo "csc_fast: no layout, run make csc-fast-layout"; exit 1; }
	QT_QPA_PLATFORM=offscreen ROUTED_DEF=$(FAST)/final.def PICTURE=runs/csc_fast.png \
		openroad -exit flow/route_picture.tcl
	convert runs/csc_fast.png -colors 64 PNG8:runs/csc_fast.png
