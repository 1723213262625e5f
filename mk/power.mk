# top level TopMetal2 grid that the block assumes, offsets from the die's south edge
TOP_STRAP_PITCH := 200
TOP_STRAP_WIDTH := 6
TOP_STRAP_OFFSETS := VSS:100 VDD:200

POWER_DEF ?= $(BUILD)/$(DESIGN)/final.def
POWER_SOURCES ?= signoff/$(DESIGN)_sources.toml
POWER_BUILD := $(BUILD)/power_sources
FEED_POINTS = $(PYTHON) -B scripts/feed_points.py --pitch $(TOP_STRAP_PITCH) --width $(TOP_STRAP_WIDTH) \
	$(TOP_STRAP_OFFSETS:%=--strap %)

.PHONY: power-sources power-sources-bad power-sources-check power-sources-check-bad

power-sources:
	$(FEED_POINTS) $(POWER_DEF) $(POWER_SOURCES)

# a layout whose VSS net lost its TopMetal1 straps must fail
power-sources-bad:
	mkdir -p $(POWER_BUILD)
	rm -f $(POWER_BUILD)/feed_no_vss.toml
	sed -f tests/cases/feed_no_vss.sed $(POWER_DEF) > $(POWER_BUILD)/feed_no_vss.def
	! $(FEED_POINTS) $(POWER_BUILD)/feed_no_vss.def $(POWER_BUILD)/feed_no_vss.toml > $(POWER_BUILD)/feed_no_vss.log
	cat $(POWER_BUILD)/feed_no_vss.log
	grep -q "^FAIL VSS: no TopMetal1 straps" $(POWER_BUILD)/feed_no_vss.log
	test ! -e $(POWER_BUILD)/feed_no_vss.toml

# the committed feed points must be those of the layout just built
power-sources-check:
	mkdir -p $(POWER_BUILD)
	$(FEED_POINTS) $(POWER_DEF) $(POWER_BUILD)/$(notdir $(POWER_SOURCES)) > /dev/null
	tail -n +2 $(POWER_BUILD)/$(notdir $(POWER_SOURCES)) > $(POWER_BUILD)/built.points
	tail -n +2 $(POWER_SOURCES) > $(POWER_BUILD)/committed.points
	cmp -s $(POWER_BUILD)/built.points $(POWER_BUILD)/committed.points \
		|| { echo "FAIL feed points: $(POWER_SOURCES) differs from the layout, run make power-sources"; exit 1; }
	echo "PASS feed points: $(POWER_SOURCES) is that of $(POWER_DEF)"

# the narrow revision's feed points against the base's layout must fail
power-sources-check-bad:
	mkdir -p $(POWER_BUILD)
	! $(MAKE) --no-print-directory power-sources-check POWER_SOURCES=signoff/$(DESIGN)_narrow_sources.toml \
		> $(POWER_BUILD)/check_bad.log 2>&1
	grep "^FAIL feed points" $(POWER_BUILD)/check_bad.log
