# Doppler record change: the patches in eco/doppler apply to a copy of the
# released sources, which stay as they are
DOPPLER_BUILD := $(BUILD)/doppler
DOPPLER_SRC := $(DOPPLER_BUILD)/src
DOPPLER_COPIED := rtl tb model tests
DOPPLER_PATCHES := $(sort $(wildcard eco/doppler/*.patch))

.PHONY: doppler-src doppler-force
doppler-force:

# the copy is redone when the content of the sources or the patches changes,
# and its test inputs are generated again from the patched model
$(DOPPLER_BUILD)/src.sum: doppler-force
	@mkdir -p $(@D)
	@{ find $(DOPPLER_COPIED) -type f | sort | xargs cat; cat $(DOPPLER_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "doppler: sources changed"; fi

$(DOPPLER_SRC)/done: $(DOPPLER_BUILD)/src.sum
	rm -rf $(DOPPLER_SRC)
	mkdir -p $(DOPPLER_SRC)
	cp -r $(DOPPLER_COPIED) $(DOPPLER_SRC)/
	for patch in $(abspath $(DOPPLER_PATCHES)); do \
		patch -d $(DOPPLER_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(DOPPLER_SRC) && $(PYTHON) model/gen_bench_cases.py > ../cases.log
	cd $(DOPPLER_SRC)/model && $(PYTHON) gen_ramp_vectors.py
	touch $@

doppler-src: $(DOPPLER_SRC)/done

