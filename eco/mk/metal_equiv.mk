# Release 1.2 in metal: the spare-cell patch applied to the start netlist
# (csc_spare's, for which csc_doppler's stands in until it is routed), and
# two proofs in functional mode
METAL_PATCH := eco/metal/netlist_patch.txt
METAL_EQUIV_BUILD := $(BUILD)/metal_equivalence
METAL_START_NETLIST ?= $(BUILD)/csc_doppler/final.v
METAL_CHANGED_NETLIST ?= $(METAL_EQUIV_BUILD)/patched/final.v
METAL_REFERENCE ?= $(METAL_BUILD)/synth.v

# METAL_SPARES=1 takes the start netlist's unused spares, the nearest to
# each cell's named instance in METAL_START_DEF when that is given
METAL_SPARES ?=
METAL_START_DEF ?=
METAL_LIBERTY := $(foreach lib,$(SLOW_LIBS),--liberty $(lib))

# The registers that the change names keep their data pins out of the
# release proof, since their function changes: xrdata[0] and [1] read the
# new ID, xrdata[6] reads bit 6 of IRQ_STATUS and IRQ_ENABLE, and irq takes
# bit 6. The two new registers have no partner in the start netlist.
METAL_NAMED_REGISTERS := u_regs.xrdata[0] u_regs.xrdata[1] u_regs.xrdata[6] u_regs.irq
METAL_NEW_FLOPS := 2

# bad cases: the IRQ_ENABLE[6] load on the inverted write decode, a patch
# that also moves the data pin of an unnamed register,
METAL_MISWIRED := tests/cases/metal_patch_clear_polarity.sed
METAL_EXTRA_REGISTER := tests/cases/metal_patch_extra_register.sed
# and a scan data pin that the tying of the scan data pins cannot read
METAL_UNTIED_SCAN_DATA := tests/cases/scan_data_concatenation.v

.PHONY: metal-patched metal-equivalence metal-equivalence-bad \
	metal-netlist-equivalence metal-netlist-equivalence-bad \
	metal-release-equivalence metal-release-equivalence-bad

# $(call apply_metal_patch,PATCH,OUT)
define apply_metal_patch
	mkdir -p $(dir $(2))
	$(PYTHON) -B scripts/apply_netlist_patch.py --patch $(1) --netlist $(METAL_START_NETLIST) --out $(2) \
		$(METAL_LIBERTY) $(if $(METAL_SPARES),--spares) $(if $(METAL_START_DEF),--def $(METAL_START_DEF)) \
		> $(2).log || { cat $(2).log; exit 1; }
	tail -1 $(2).log
endef

# $(call name_registers,IN,OUT): the new registers take the names of the
# patched synthesis. The netlist proof then pairs them by name, so a fault in
# their logic ends as a difference rather than without an answer, and the
# release proof leaves the spares that they were apart.
define name_registers
	mkdir -p $(dir $(2))
	$(PYTHON) -B scripts/name_registers.py $(METAL_REFERENCE) < $(1) > $(2)
endef

# $(call free_registers,IN,OUT)
define free_registers
	mkdir -p $(dir $(2))
	$(PYTHON) -B scripts/free_register_inputs.py $(DESIGN) $(foreach register,$(METAL_NAMED_REGISTERS),'$(register)') \
		< $(1) > $(2)
endef

$(METAL_EQUIV_BUILD)/patched/final.v: $(METAL_PATCH) $(METAL_START_NETLIST) scripts/apply_netlist_patch.py
	$(call apply_metal_patch,$(METAL_PATCH),$@)

metal-patched: $(METAL_CHANGED_NETLIST)

metal-equivalence: metal-netlist-equivalence metal-release-equivalence
metal-equivalence-bad: metal-netlist-equivalence-bad metal-release-equivalence-bad

# the changed netlist against the patched RTL's synthesized netlist
metal-netlist-equivalence: metal-synth $(METAL_CHANGED_NETLIST)
	$(call name_registers,$(METAL_CHANGED_NETLIST),$(METAL_EQUIV_BUILD)/named/changed.v)
	$(call prove_netlists,$(METAL_EQUIV_BUILD)/netlist,$(METAL_REFERENCE),$(METAL_EQUIV_BUILD)/named/changed.v,scan_out,,eco_netlist)

metal-netlist-equivalence-bad: metal-synth $(METAL_START_NETLIST)
	mkdir -p $(METAL_EQUIV_BUILD)/cases
	sed -f $(METAL_MISWIRED) $(METAL_PATCH) > $(METAL_EQUIV_BUILD)/cases/miswired.txt
	! cmp -s $(METAL_PATCH) $(METAL_EQUIV_BUILD)/cases/miswired.txt
	$(call apply_metal_patch,$(METAL_EQUIV_BUILD)/cases/miswired.txt,$(METAL_EQUIV_BUILD)/cases/miswired.v)
	$(call name_registers,$(METAL_EQUIV_BUILD)/cases/miswired.v,$(METAL_EQUIV_BUILD)/cases/miswired_named.v)
	$(call prove_netlists,$(METAL_EQUIV_BUILD)/netlist_bad,$(METAL_REFERENCE),$(METAL_EQUIV_BUILD)/cases/miswired_named.v,scan_out,,eco_netlist,different)

# every register and output of the start netlist but the named ones keeps its function
metal-release-equivalence: $(METAL_START_NETLIST) $(METAL_CHANGED_NETLIST)
	$(call free_registers,$(METAL_START_NETLIST),$(METAL_EQUIV_BUILD)/free/start.v)
	$(call name_registers,$(METAL_CHANGED_NETLIST),$(METAL_EQUIV_BUILD)/named/changed.v)
	$(call free_registers,$(METAL_EQUIV_BUILD)/named/changed.v,$(METAL_EQUIV_BUILD)/free/changed.v)
	$(call prove_netlists,$(METAL_EQUIV_BUILD)/release,$(METAL_EQUIV_BUILD)/free/start.v,$(METAL_EQUIV_BUILD)/free/changed.v,scan_out,,eco_release)
	$(call count_unpaired,$(METAL_EQUIV_BUILD)/release,$(METAL_NEW_FLOPS),$(if $(METAL_SPARES),$(METAL_NEW_FLOPS)))

metal-release-equivalence-bad: $(METAL_START_NETLIST)
	mkdir -p $(METAL_EQUIV_BUILD)/cases
	! tclsh scripts/tie_scan_data.tcl < $(METAL_UNTIED_SCAN_DATA) > $(METAL_EQUIV_BUILD)/cases/untied.v
	sed -f $(METAL_EXTRA_REGISTER) $(METAL_PATCH) > $(METAL_EQUIV_BUILD)/cases/extra_register.txt
	! cmp -s $(METAL_PATCH) $(METAL_EQUIV_BUILD)/cases/extra_register.txt
	$(call apply_metal_patch,$(METAL_EQUIV_BUILD)/cases/extra_register.txt,$(METAL_EQUIV_BUILD)/cases/extra_register.v)
	$(call free_registers,$(METAL_START_NETLIST),$(METAL_EQUIV_BUILD)/cases/start_free.v)
	$(call name_registers,$(METAL_EQUIV_BUILD)/cases/extra_register.v,$(METAL_EQUIV_BUILD)/cases/extra_register_named.v)
	$(call free_registers,$(METAL_EQUIV_BUILD)/cases/extra_register_named.v,$(METAL_EQUIV_BUILD)/cases/extra_register_free.v)
	$(call prove_netlists,$(METAL_EQUIV_BUILD)/release_bad,$(METAL_EQUIV_BUILD)/cases/start_free.v,$(METAL_EQUIV_BUILD)/cases/extra_register_free.v,scan_out,,eco_release,different)
