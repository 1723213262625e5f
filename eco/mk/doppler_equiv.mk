include tools/eco_proofs.mk

DOPPLER_REVISIONS := csc csc_narrow

# layouts of the change and of the release that each one starts from
DOPPLER_LAYOUT_csc ?= $(BUILD)/csc_doppler
DOPPLER_LAYOUT_csc_narrow ?= $(BUILD)/csc_narrow_doppler
DOPPLER_RELEASE_csc ?= $(BUILD)/csc
DOPPLER_RELEASE_csc_narrow ?= $(BUILD)/csc_narrow
$(foreach revision,$(DOPPLER_REVISIONS),\
	$(eval DOPPLER_ECO_NETLIST_$(revision) ?= $(DOPPLER_LAYOUT_$(revision))/final.v)\
	$(eval DOPPLER_RELEASE_NETLIST_$(revision) ?= $(DOPPLER_RELEASE_$(revision))/final.v))

# the patched copy's synthesized netlist is the reference of the change
DOPPLER_NETLIST ?= $(DOPPLER_BUILD)/synth.v
DOPPLER_EQUIV_BUILD := $(BUILD)/doppler_equivalence

# the record bits that the change takes over, and its flops: storage[0..3]
# and dop_tdata, 13 bits each
DOPPLER_FIELD := dop_tdata[54:42]
DOPPLER_NEW_FLOPS ?= 65

# bad cases: a new field bit loads its neighbour's data, and an old flop of
# the FIFO output gets a NOR in place of its NAND
DOPPLER_MISWIRED := u_ramp.u_dop_fifo.dop_tdata[50] u_ramp.u_dop_fifo.dop_tdata[49]
DOPPLER_BROKEN_REGISTER := u_ramp.u_dop_fifo.dop_tdata[41]

# $(call doppler_proofs,REVISION)
define doppler_proofs
.PHONY: doppler-equivalence-$(1) doppler-equivalence-$(1)-bad \
	doppler-netlist-equivalence-$(1) doppler-netlist-equivalence-$(1)-bad \
	doppler-release-equivalence-$(1) doppler-release-equivalence-$(1)-bad doppler-standin-$(1)

doppler-equivalence-$(1): doppler-netlist-equivalence-$(1) doppler-release-equivalence-$(1)
doppler-equivalence-$(1)-bad: doppler-netlist-equivalence-$(1)-bad doppler-release-equivalence-$(1)-bad

# the layout against the patched netlist
doppler-netlist-equivalence-$(1): doppler-synth $$(DOPPLER_ECO_NETLIST_$(1))
	$$(call prove_netlists,$(DOPPLER_EQUIV_BUILD)/$(1)/netlist,$$(DOPPLER_NETLIST),$$(DOPPLER_ECO_NETLIST_$(1)),scan_out,,eco_netlist)

doppler-netlist-equivalence-$(1)-bad: doppler-synth $$(DOPPLER_ECO_NETLIST_$(1))
	mkdir -p $(DOPPLER_EQUIV_BUILD)/$(1)/cases
	tclsh tests/cases/equivalence_miswired_bit.tcl $(foreach name,$(DOPPLER_MISWIRED),'$(name)') \
		< $$(DOPPLER_ECO_NETLIST_$(1)) > $(DOPPLER_EQUIV_BUILD)/$(1)/cases/miswired_bit.v
	$$(call prove_netlists,$(DOPPLER_EQUIV_BUILD)/$(1)/netlist_bad,$$(DOPPLER_NETLIST),$(DOPPLER_EQUIV_BUILD)/$(1)/cases/miswired_bit.v,scan_out,,eco_netlist,different)

# every output but the new field and every register against the release
doppler-release-equivalence-$(1): $$(DOPPLER_RELEASE_NETLIST_$(1)) $$(DOPPLER_ECO_NETLIST_$(1))
	$$(call prove_netlists,$(DOPPLER_EQUIV_BUILD)/$(1)/release,$$(DOPPLER_RELEASE_NETLIST_$(1)),$$(DOPPLER_ECO_NETLIST_$(1)),scan_out,$(DOPPLER_FIELD),eco_release)
	$$(call count_unpaired,$(DOPPLER_EQUIV_BUILD)/$(1)/release,$(DOPPLER_NEW_FLOPS))

doppler-release-equivalence-$(1)-bad: $$(DOPPLER_RELEASE_NETLIST_$(1)) $$(DOPPLER_ECO_NETLIST_$(1))
	mkdir -p $(DOPPLER_EQUIV_BUILD)/$(1)/cases
	tclsh tests/cases/equivalence_register_gate.tcl '$(DOPPLER_BROKEN_REGISTER)' \
		< $$(DOPPLER_ECO_NETLIST_$(1)) > $(DOPPLER_EQUIV_BUILD)/$(1)/cases/register_gate.v
	$$(call prove_netlists,$(DOPPLER_EQUIV_BUILD)/$(1)/release_bad,$$(DOPPLER_RELEASE_NETLIST_$(1)),$(DOPPLER_EQUIV_BUILD)/$(1)/cases/register_gate.v,scan_out,$(DOPPLER_FIELD),eco_release,different)

# until the layout of the change exists: the release with the new flops and
# their logic taken from the patched netlist, behind the release's clock gates
doppler-standin-$(1): doppler-synth $$(DOPPLER_RELEASE_NETLIST_$(1))
	mkdir -p $(DOPPLER_EQUIV_BUILD)/standin/$(1)
	$(PYTHON) -B tests/cases/doppler_graft.py --release $$(DOPPLER_RELEASE_NETLIST_$(1)) --patched $$(DOPPLER_NETLIST) \
		> $(DOPPLER_EQUIV_BUILD)/standin/$(1)/final.v
endef

$(foreach revision,$(DOPPLER_REVISIONS),$(eval $(call doppler_proofs,$(revision))))
