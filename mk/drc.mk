DRC_EXTRA_DIR = $(BUILD)/signoff/drc_extra
DRC_EXTRA_CONFIGS = $(BUILD)/drc_extra
# the revision whose configuration runs; naming it apart from DESIGN keeps
# the layout rules of the ECO revisions out of the flow's
DRC_DESIGN ?= $(DESIGN)
DRC_EXTRA_CONFIG = $(DRC_EXTRA_CONFIGS)/$(DRC_DESIGN).toml
DRC_LAYOUT ?= $(BUILD)/$(DRC_DESIGN)
# the narrow revision's configuration also names the base build
DRC_BASE ?= $(BUILD)/$(DESIGN)

.PHONY: drc-extra

# The regular runs keep the extra rules off, as a release does. This target
# turns them on in derived copies of the configuration and its common part.
# The copies keep the file names, so the design name and the included limits
# stay those of the committed configuration. The ECO revisions of release 1.1
# share a common part of their own.
# csc_spare shares theirs too, and csc_metal and csc_fast set the rules in
# their own files.
DRC_COMMON = $(if $(filter csc_metal csc_fast,$(DRC_DESIGN)),,$(if $(filter %_doppler csc_spare,$(DRC_DESIGN)),csc_doppler.common.toml,csc.common.toml))
# the ECO revisions' configurations also name the released build
DRC_RELEASE ?= $(BUILD)/$(patsubst %_doppler,%,$(DRC_DESIGN))

$(DRC_EXTRA_CONFIG): signoff/$(DRC_DESIGN).toml $(addprefix signoff/,$(DRC_COMMON))
	mkdir -p $(@D)
	$(if $(DRC_COMMON),sed 's/^extra_rules *= *false/extra_rules = true/' signoff/$(DRC_COMMON) > $(DRC_EXTRA_CONFIGS)/$(DRC_COMMON))
	$(if $(DRC_COMMON),grep -q '^extra_rules = true' $(DRC_EXTRA_CONFIGS)/$(DRC_COMMON))
	sed -e 's|"signoff/$(DRC_COMMON)"|"$(DRC_EXTRA_CONFIGS)/$(DRC_COMMON)"|' -e 's/^extra_rules *= *false/extra_rules = true/' $< > $@
	$(if $(DRC_COMMON),grep -q '"$(DRC_EXTRA_CONFIGS)/$(DRC_COMMON)"' $@,grep -q '^extra_rules = true' $@)

drc-extra: $(DRC_EXTRA_CONFIG)
	nice signoff run $< -D layout=$(DRC_LAYOUT) $(if $(filter %_narrow,$(DRC_DESIGN)),-D base=$(DRC_BASE)) \
		$(if $(filter %_doppler,$(DRC_DESIGN)),-D release=$(DRC_RELEASE)) --only drc --out $(DRC_EXTRA_DIR)
