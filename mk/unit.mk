KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_RTL := $(filter-out rtl/csc.sv,$(wildcard rtl/*.sv))
UNIT_BUILD := $(BUILD)/unit

# unit benches and the plusargs of each of their runs
UNIT_RUNS_csc_search_tb := $(foreach set,random parallel limits ties extremes window,+vectors=tests/cases/search_$(set).hex)
UNIT_RUNS_csc_sense_tb := $(foreach set,tone random saturate restart,+case=$(set))
UNIT_RUNS_csc_trackmap_tb := +commands=tests/cases/trackmap_commands.hex
UNIT_RUNS_csc_ramp_tb := +seed=1 +seed=2
UNIT_RUNS_csc_frame_tb := +seed=1
UNIT_RUNS_csc_ahb_tb := +seed=1 +seed=2 +seed=3

UNIT_BENCHES := csc_search_tb csc_sense_tb csc_trackmap_tb csc_ramp_tb csc_frame_tb csc_ahb_tb

.PHONY: unit-tests $(addprefix unit-,$(UNIT_BENCHES))
unit-tests: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	rm -rf $(UNIT_BUILD)/$*
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-DFUNCTIONAL --top-module $* -Mdir $(UNIT_BUILD)/$* -o $* \
		tests/unit/$*.sv $(UNIT_RTL) $(SIM_MODELS) > $(UNIT_BUILD)/$*.build.log 2>&1 \
		|| { mkdir -p $(UNIT_BUILD); tail -20 $(UNIT_BUILD)/$*.build.log; exit 1; }
	for run in $(UNIT_RUNS_$*); do \
		$(UNIT_BUILD)/$*/$* $$run > $(UNIT_BUILD)/$*.run.log 2>&1; \
		status=$$?; tail -1 $(UNIT_BUILD)/$*.run.log; \
		[ $$status -eq 0 ] && ! grep -q "FAIL\|%Error" $(UNIT_BUILD)/$*.run.log || { echo "$* $$run failed"; exit 1; }; \
	done
