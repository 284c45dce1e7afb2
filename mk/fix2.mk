# Release 1.4: the merge buffer's answer and install choices in round-robin order,
# as patches on release 1.3's sources

FIX2_SRC := $(BUILD)/fix2/src
FIX2_PATCHES := $(FIX1_PATCHES) $(sort $(wildcard fix2/*.patch))

# Copy the frozen sources and apply the patches of releases 1.1 to 1.4 in turn.
# The copy is made again only when a patch or a frozen source reads differently.
$(FIX2_SRC)/sources.sum: $(FIX2_PATCHES) $(FIX1_FROZEN_SOURCES) FORCE
	@mkdir -p $(BUILD)/fix2
	@sha256sum $(FIX2_PATCHES) $(FIX1_FROZEN_SOURCES) > $(BUILD)/fix2/sources.sum.new
	@if cmp -s $(BUILD)/fix2/sources.sum.new $@; then rm $(BUILD)/fix2/sources.sum.new; else \
		echo "fix2: patching a copy of rtl/, model/ and tb/"; \
		rm -rf $(FIX2_SRC) && mkdir -p $(FIX2_SRC) && cp -r rtl model tb $(FIX2_SRC)/ && \
		for patch in $(FIX2_PATCHES); do \
			patch -p1 -s -d $(FIX2_SRC) < $$patch || { echo "fix2: $$patch does not apply"; rm -rf $(FIX2_SRC); exit 1; }; \
		done && mv $(BUILD)/fix2/sources.sum.new $@; fi

.PHONY: fix2-src
fix2-src: $(FIX2_SRC)/sources.sum

TARGETS += fix2-src

# Releases 1.0 to 1.3 rebuilt, against their routed files (runs/release13_routed.sha256,
# written by sha256sum in the build folder from the build of release 1.3's release run
# commit; paths under the build folder). The release 1.4 top starts from release 1.3's.
FIX2_ROUTED_DIGESTS := runs/release13_routed.sha256

.PHONY: rebuild-digests-13
rebuild-digests-13:
	@echo "rebuild: routed files of releases 1.0 to 1.3 against $(FIX2_ROUTED_DIGESTS)"
	@cd $(BUILD) && sha256sum --strict -c $(abspath $(FIX2_ROUTED_DIGESTS))

TARGETS += rebuild-digests-13
