HANDOFF_DIR = $(BUILD)/handoff/$(DESIGN)
HANDOFF_CORNERS := slow typ fast

.PHONY: handoff signoff

# GDS, abstract, timing views and parasitics per corner, netlist, constraints and the east pin order
handoff: $(FLOW_BUILD)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/
	cp $(FLOW_BUILD)/east_pins.txt $(HANDOFF_DIR)/
	grep -v set_driving_cell constraints/$(DESIGN)_func.sdc > $(HANDOFF_DIR)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_DEF=$(FLOW_BUILD)/final.def HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_DIR) \
		HANDOFF_SDC=$(HANDOFF_DIR)/views.sdc openroad -exit -no_init scripts/handoff.tcl \
		> $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)

# the whole sign-off from a clean checkout: layout, the command and the own checks
signoff: synth layout handoff
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff/$(DESIGN); status=$$?; \
		$(MAKE) --no-print-directory own-checks; checks=$$?; \
		[ $$status -eq 0 ] && [ $$checks -eq 0 ]
