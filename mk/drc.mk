DRC_EXTRA_DIR = $(BUILD)/signoff/drc_extra
DRC_EXTRA_CONFIGS = $(BUILD)/drc_extra
# the revision whose configuration runs, named apart from DESIGN so that the
# flow's own settings stay the base's
DRC_DESIGN ?= $(DESIGN)
DRC_EXTRA_CONFIG = $(DRC_EXTRA_CONFIGS)/$(DRC_DESIGN).toml
DRC_LAYOUT ?= $(BUILD)/$(DRC_DESIGN)
# the narrow revision's configuration also names the base build
DRC_BASE ?= $(BUILD)/$(DESIGN)

.PHONY: drc-extra

# The regular runs keep the extra rules off, as a release does. This target
# turns them on in a derived copy of the configuration, which keeps the file
# name, so the design name and the included limits stay those of the
# committed configuration.
$(DRC_EXTRA_CONFIG): signoff/$(DRC_DESIGN).toml
	mkdir -p $(@D)
	sed 's/^extra_rules *= *false/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true' $@

drc-extra: $(DRC_EXTRA_CONFIG)
	nice signoff run $< -D layout=$(DRC_LAYOUT) $(if $(filter %_narrow,$(DRC_DESIGN)),-D base=$(DRC_BASE)) \
		--only drc --out $(DRC_EXTRA_DIR)
