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

# Release 1.0's slice and top and release 1.1's ECO, rebuilt, against the routed files of
# release 1.1's release run (runs/release11_routed.sha256, paths under the build folder)
PWR1_ROUTED_DIGESTS := runs/release11_routed.sha256

.PHONY: rebuild-digests rebuild-digests-selftest
rebuild-digests:
	@echo "rebuild: routed DEFs and netlists of S15, T19 and release 1.1's ECO against release 1.1's release run"
	@cd $(BUILD) && sha256sum --strict -c $(abspath $(PWR1_ROUTED_DIGESTS))

# Bad input: a copy of the ECO's DEF with one more line, checked by the same list
PWR1_DIGEST_CASE := $(BUILD)/pwr1/digests_selftest
rebuild-digests-selftest:
	@rm -rf $(PWR1_DIGEST_CASE) && mkdir -p $(PWR1_DIGEST_CASE)
	@cd $(BUILD) && cp --parents $$(awk '{ print $$2 }' $(abspath $(PWR1_ROUTED_DIGESTS))) $(abspath $(PWR1_DIGEST_CASE))
	@echo "# one more line" >> $(PWR1_DIGEST_CASE)/avc_top_eco/final/avc_top.def
	@if cd $(PWR1_DIGEST_CASE) && sha256sum --strict -c $(abspath $(PWR1_ROUTED_DIGESTS)) > check.log 2>&1; then \
		echo "selftest: FAIL, a changed DEF passed"; exit 1; fi
	@grep -q "avc_top_eco/final/avc_top.def: FAILED" $(PWR1_DIGEST_CASE)/check.log || \
		{ cat $(PWR1_DIGEST_CASE)/check.log; echo "selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "selftest: the digest check fails on a changed DEF of the ECO"

TARGETS += rebuild-digests rebuild-digests-selftest
