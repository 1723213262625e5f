# Release 1.2: the patches in eco/metal apply to the patched copy of release
# 1.1, which is redone first where its own sources changed
METAL_BUILD := $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-src metal-force
metal-force:

$(METAL_BUILD)/src.sum: $(DOPPLER_SRC)/done

$(eval $(call patched_copy,metal,$(METAL_BUILD),$(addprefix $(DOPPLER_SRC)/,$(DOPPLER_COPIED)),$(METAL_PATCHES),cat $(DOPPLER_BUILD)/src.sum))

metal-src: $(METAL_SRC)/done

# synthesis of the patched copy
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

.PHONY: metal-synth metal-model-test
metal-synth: $(METAL_SRC)/done
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)"

# the model's tests, run from the root of the patched copy
metal-model-test: $(METAL_SRC)/done
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f $(abspath mk/check.mk) PYTHON=$(PYTHON) model-test

# the changed area: the changed nets' wiring by layer, the wiring taken off
# and the spares taken into use; METAL is set later in the read order, so
# the prerequisite names the folder itself
.PHONY: csc-metal-picture
csc-metal-picture: $(abspath $(BUILD))/csc_metal/final.gds
	$(PYTHON) -B eco/metal_map.py --def $(METAL)/final.def --start $(SPARE)/final.def --changes $(METAL)/metal_changes.txt \
		--lef $(DOPPLER_LEFS) --out $(METAL)/metal_map.ppm
	convert $(METAL)/metal_map.ppm -colors 32 PNG8:runs/csc_metal.png
