SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
TOOL_THREADS ?= 4
EQUIV_WALL_S ?= 3600

# The tree builder trades skew for slack unless told not to, which left
# 0.9 ns of skew and 3.2 ns of insertion delay at the slow corner.
LAYOUT_CTS_OPTIONS ?= -max_skew 0.4 -no_timing

# repair of the routed design, run at the end of detailed routing
LAYOUT_ROUTE_ECO ?= $(abspath tools/route_eco.tcl)

PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# $(call synthesize,OUT,SDC,LANES)
define synthesize
	mkdir -p $(1)
	nice $(SYNTH_TOOL) tools/synth.tcl top=$(DESIGN) out=$(1) sdc=$(2) lanes=$(3) \
		threads=$(TOOL_THREADS) rtl="$(RTL_FILES)" > $(1)/synth.log 2>&1 \
		|| { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|SEQ-011\|PROOF-001" $(1)/synth.log
	cat $(1)/summary.txt
endef

# $(call prove_equal,WORK,NETLIST,HINTS,LANES,SCAN[,DIFFERENT])
# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down; with SCAN set the
# scan outputs leave both designs, as the chains rewire them; with DIFFERENT
# set only a difference found passes, for a netlist that is broken on purpose
# the job takes an x of the reference (a read past the end of an array) as any
# value, as sign-off does, so the findings that name such places are printed
define prove_equal
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(if $(4),-G LANES=$(4)) $(if $(5),--remove-port scan_out) \
		--findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	grep "^warning\|^x \|^undriven " $(1)/in/ref.found || true
	$(if $(5),tclsh scripts/drop_ports.tcl $(DESIGN) scan_out < $(2) > $(1)/in/netlist.v,cp $(2) $(1)/in/netlist.v)
	cp -r $(3) $(1)/in/hints
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|g' \
		-e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,]|]|' \
		tools/eqcheck/job.yaml.in > $(1)/job.yaml
	work=$$(realpath $(1)) && cd $$work || exit 1; \
		start=$$(date +%s); \
		nice $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; \
		echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s in $(1)"; \
		[ $$status -eq $(if $(6),1,0) ] || { echo "equivalence: exit $(if $(6),1,0) expected"; exit 1; }
endef

# $(call four_state_run,TOP,FILES,LOG): exits non-zero on an error of the run;
# FUNCTIONAL picks the kit's cell models without timing
define four_state_run
nice $(SIM_TOOL) sim --top $(1) -DFUNCTIONAL -nospecify $(2) > $(3) 2>&1
endef
