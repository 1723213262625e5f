# These recipes stay out of tools.mk, because the checksums of the released
# synthesis and clock tree cover that file and would rebuild both releases.

# how the release proof reads clock gates: as_cells pairs them like flops, and
# as_enables folds each into the enable of its flops where the layout regates
ECO_CLOCK_GATES ?= as_cells

SCAN_LOCKUP_CELL := sg13g2_dllrq_1

# $(call clean_netlist,IN,OUT,PORTS,BITS)
# the whole ports PORTS and the bit ranges BITS go, and so do the lockup
# latches, whose two loads in a chain would stay without partner in a
# pairing; the scan data pins are tied low, since the ECO splices new flops
# into the chains and a pairing compares every pin
define clean_netlist
	tclsh scripts/drop_ports.tcl $(DESIGN) $(3) < $(1) > $(2).ports
	tclsh scripts/drop_port_bits.tcl $(DESIGN) $(foreach bits,$(4),'$(bits)') < $(2).ports > $(2).bits
	tclsh scripts/bypass_lockups.tcl $(SCAN_LOCKUP_CELL) < $(2).bits > $(2).scan
	tclsh scripts/tie_scan_data.tcl < $(2).scan > $(2)
	rm $(2).ports $(2).bits $(2).scan
endef

# $(call prove_netlists,WORK,GOLDEN,NETLIST,PORTS,BITS,JOB[,DIFFERENT])
# the checker refuses links and inputs in its own folder, as in prove_equal
define prove_netlists
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call clean_netlist,$(2),$(1)/in/golden.v,$(4),$(5))
	$(call clean_netlist,$(3),$(1)/in/netlist.v,$(4),$(5))
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' -e 's|@WALL@|$(EQUIV_WALL_S)|g' \
		-e 's|@CLOCK_GATES@|$(ECO_CLOCK_GATES)|g' \
		-e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,]|]|' \
		tools/eqcheck/$(6).yaml.in > $(1)/job.yaml
	work=$$(realpath $(1)) && cd $$work || exit 1; \
		start=$$(date +%s); \
		nice $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
		grep "Found difference for\|diagnosis:\|Verdict:" run.log | uniq | cut -c1-400 | tail -6; \
		echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s in $(1)"; \
		[ $$status -eq $(if $(7),1,0) ] || { echo "equivalence: exit $(if $(7),1,0) expected"; exit 1; }
endef

# $(call count_unpaired,WORK,NEW[,GOLDEN]): every register of the golden but
# GOLDEN (unused spares that the change takes) has its partner, and the
# netlist has exactly NEW registers of its own
define count_unpaired
	$(PYTHON) -B tools/eqcheck/unpaired.py $(1)/report.json --new $(2) --golden $(or $(3),0) --clock-gates $(ECO_CLOCK_GATES)
endef
