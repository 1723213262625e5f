DRC_EXTRA_DIR = $(BUILD)/signoff/drc_extra
DRC_EXTRA_CONFIG = $(BUILD)/drc_extra/$(DESIGN).toml
DRC_LAYOUT ?= $(BUILD)/$(DESIGN)

.PHONY: drc-extra

# The regular runs keep the extra rules off, as a release does. This target
# turns them on in a derived copy that keeps the file's name, so the design
# name and the included limits stay those of the committed configuration.
$(DRC_EXTRA_CONFIG): signoff/$(DESIGN).toml
	mkdir -p $(@D)
	sed 's/^extra_rules *= *false/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true' $@

drc-extra: $(DRC_EXTRA_CONFIG)
	nice signoff run $< -D layout=$(DRC_LAYOUT) --only drc --out $(DRC_EXTRA_DIR)
