DRC_EXTRA_DIR = $(BUILD)/signoff/drc_extra
DRC_EXTRA_CONFIGS = $(BUILD)/drc_extra
DRC_EXTRA_CONFIG = $(DRC_EXTRA_CONFIGS)/$(DESIGN).toml
DRC_LAYOUT ?= $(BUILD)/$(DESIGN)
# the narrow revision's configuration also names the base build
DRC_BASE ?= $(BUILD)/$(DESIGN)

.PHONY: drc-extra

# The regular runs keep the extra rules off, as a release does. This target
# turns them on in derived copies of the configuration and its common part.
# The copies keep the file names, so the design name and the included limits
# stay those of the committed configuration.
$(DRC_EXTRA_CONFIG): signoff/$(DESIGN).toml signoff/csc.common.toml
	mkdir -p $(@D)
	sed 's/^extra_rules *= *false/extra_rules = true/' signoff/csc.common.toml > $(DRC_EXTRA_CONFIGS)/csc.common.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA_CONFIGS)/csc.common.toml
	sed 's|"signoff/csc.common.toml"|"$(DRC_EXTRA_CONFIGS)/csc.common.toml"|' $< > $@
	grep -q '"$(DRC_EXTRA_CONFIGS)/csc.common.toml"' $@

drc-extra: $(DRC_EXTRA_CONFIG)
	nice signoff run $< -D layout=$(DRC_LAYOUT) $(if $(filter %_narrow,$(DESIGN)),-D base=$(DRC_BASE)) --only drc --out $(DRC_EXTRA_DIR)
