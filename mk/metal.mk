# The second copy, which holds the function that ships: the patches in
# eco/metal apply to the first, which is redone first where its own sources
# changed
METAL_BUILD := $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-src metal-force
metal-force:

$(METAL_BUILD)/src.sum: $(DOPPLER_SRC)/done

$(eval $(call patched_copy,metal,$(METAL_BUILD),$(addprefix $(DOPPLER_SRC)/,$(DOPPLER_COPIED)),$(METAL_PATCHES),cat $(DOPPLER_BUILD)/src.sum))

metal-src: $(METAL_SRC)/done

# the patched copy's sources under their names in rtl/
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(SOURCE_RTL))

.PHONY: metal-model-test
# the model's tests, run from the root of the patched copy
metal-model-test: $(METAL_SRC)/done
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f $(abspath mk/check.mk) PYTHON=$(PYTHON) model-test
