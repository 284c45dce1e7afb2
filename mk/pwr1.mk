# Release 1.2: the slice's power changes, as patches on release 1.1's sources

PWR1_SRC := $(BUILD)/pwr1/src
PWR1_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard pwr1/*.patch))
PWR1_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/cells/*.v))

# Copy the frozen sources and apply release 1.1's patches, then release 1.2's.
# The copy is made again only when a patch or a frozen source reads differently.
$(PWR1_SRC)/sources.sum: $(PWR1_PATCHES) $(PWR1_FROZEN_SOURCES) FORCE
	@mkdir -p $(BUILD)/pwr1
	@sha256sum $(PWR1_PATCHES) $(PWR1_FROZEN_SOURCES) > $(BUILD)/pwr1/sources.sum.new
	@if cmp -s $(BUILD)/pwr1/sources.sum.new $@; then rm $(BUILD)/pwr1/sources.sum.new; else \
		echo "pwr1: patching a copy of rtl/, model/ and tb/"; \
		rm -rf $(PWR1_SRC) && mkdir -p $(PWR1_SRC) && cp -r rtl model tb $(PWR1_SRC)/ && \
		for patch in $(PWR1_PATCHES); do \
			patch -p1 -s -d $(PWR1_SRC) < $$patch || { echo "pwr1: $$patch does not apply"; rm -rf $(PWR1_SRC); exit 1; }; \
		done && mv $(BUILD)/pwr1/sources.sum.new $@; fi

.PHONY: pwr1-src
pwr1-src: $(PWR1_SRC)/sources.sum

TARGETS += pwr1-src
