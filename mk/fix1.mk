# Release 1.3: repairs of four port defects, as patches on release 1.2's sources

FIX1_SRC := $(BUILD)/fix1/src
FIX1_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard pwr1/*.patch)) $(sort $(wildcard fix1/*.patch))
FIX1_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/cells/*.v))

# Copy the frozen sources and apply the patches of releases 1.1, 1.2 and 1.3 in turn.
# The copy is made again only when a patch or a frozen source reads differently.
$(FIX1_SRC)/sources.sum: $(FIX1_PATCHES) $(FIX1_FROZEN_SOURCES) FORCE
	@mkdir -p $(BUILD)/fix1
	@sha256sum $(FIX1_PATCHES) $(FIX1_FROZEN_SOURCES) > $(BUILD)/fix1/sources.sum.new
	@if cmp -s $(BUILD)/fix1/sources.sum.new $@; then rm $(BUILD)/fix1/sources.sum.new; else \
		echo "fix1: patching a copy of rtl/, model/ and tb/"; \
		rm -rf $(FIX1_SRC) && mkdir -p $(FIX1_SRC) && cp -r rtl model tb $(FIX1_SRC)/ && \
		for patch in $(FIX1_PATCHES); do \
			patch -p1 -s -d $(FIX1_SRC) < $$patch || { echo "fix1: $$patch does not apply"; rm -rf $(FIX1_SRC); exit 1; }; \
		done && mv $(BUILD)/fix1/sources.sum.new $@; fi

.PHONY: fix1-src
fix1-src: $(FIX1_SRC)/sources.sum

TARGETS += fix1-src

# Releases 1.0 to 1.2 rebuilt, against their routed files (runs/release12_routed.sha256,
# paths under the build folder). The release 1.3 top starts from release 1.2's.
FIX1_ROUTED_DIGESTS := runs/release12_routed.sha256

.PHONY: rebuild-digests-12
rebuild-digests-12:
	@echo "rebuild: routed files of releases 1.0, 1.1 and 1.2 against $(FIX1_ROUTED_DIGESTS)"
	@cd $(BUILD) && sha256sum --strict -c $(abspath $(FIX1_ROUTED_DIGESTS))

TARGETS += rebuild-digests-12
