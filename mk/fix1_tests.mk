# Release 1.3: the tests it adds, each against release 1.2's design and against the repaired one

FIX1_BEFORE := $(BUILD)/fix1/before
FIX1_BEFORE_SRC := $(FIX1_BEFORE)/src
FIX1_TEST_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard pwr1/*.patch)) \
	$(filter-out fix1/rtl.patch,$(sort $(wildcard fix1/*.patch)))

# Release 1.2's sources with release 1.3's testbench and model, without its RTL repairs
$(FIX1_BEFORE_SRC)/sources.sum: $(FIX1_TEST_PATCHES) $(FIX1_FROZEN_SOURCES) FORCE
	@mkdir -p $(FIX1_BEFORE)
	@sha256sum $(FIX1_TEST_PATCHES) $(FIX1_FROZEN_SOURCES) > $(FIX1_BEFORE)/sources.sum.new
	@if cmp -s $(FIX1_BEFORE)/sources.sum.new $@; then rm $(FIX1_BEFORE)/sources.sum.new; else \
		echo "fix1 tests: patching a copy of rtl/, model/ and tb/ without the RTL repairs"; \
		rm -rf $(FIX1_BEFORE_SRC) && mkdir -p $(FIX1_BEFORE_SRC) && cp -r rtl model tb $(FIX1_BEFORE_SRC)/ && \
		for patch in $(FIX1_TEST_PATCHES); do \
			patch -p1 -s -d $(FIX1_BEFORE_SRC) < $$patch || { echo "fix1 tests: $$patch does not apply"; rm -rf $(FIX1_BEFORE_SRC); exit 1; }; \
		done && mv $(FIX1_BEFORE)/sources.sum.new $@; fi

# Each new run: testbench, run name, and the message with which it must fail on release 1.2
FIX1_NEW_TESTS := \
	"top|apb_reset_base|is for no waiting request under the current TABLE_BASE" \
	"top|core_reset_short|expected pslverr 1 and data 0" \
	"top|stray_return|expected exactly" \
	"slice|fetch_fairness|with no miss_valid, more than"

fix1_files = $(shell python3 -c "import json, tomllib; \
	top = json.load(open('designs/avc_top_fix1.json')); slice = json.load(open('designs/avc_slice_fix1.json')); \
	bench = tomllib.load(open('signoff/avc_slice_fix1.toml', 'rb'))['extra_bench'][0]; \
	print(' '.join(top['files'] + top['bench']['files']) if '$(1)' == 'top' else ' '.join(slice['files'] + bench['files']))")
FIX1_TOP_FILES = $(call fix1_files,top)
FIX1_SLICE_FILES = $(call fix1_files,slice)
FIX1_TEST_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('designs/avc_top_fix1.json'))['clocks'][0]['period_ns'])")

# File lists for both sources: the repaired copy, and the copy without the repairs
define fix1_test_lists
	@mkdir -p $(1)
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) $(patsubst $(FIX1_SRC)/%,$(2)/%,$(FIX1_TOP_FILES)) > $(1)/top.f
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) $(patsubst $(FIX1_SRC)/%,$(2)/%,$(FIX1_SLICE_FILES)) > $(1)/slice.f
endef

.PHONY: fix1-tests
fix1-tests: $(FIX1_SRC)/sources.sum $(FIX1_BEFORE_SRC)/sources.sum
	$(call fix1_test_lists,$(FIX1_BEFORE)/tests/before,$(FIX1_BEFORE_SRC))
	$(call fix1_test_lists,$(FIX1_BEFORE)/tests/after,$(FIX1_SRC))
	@failed=0; \
	printf '%-18s %-26s %-26s\n' run "release 1.2" "release 1.3"; \
	for entry in $(FIX1_NEW_TESTS); do \
		bench=$${entry%%|*}; rest=$${entry#*|}; name=$${rest%%|*}; message=$${rest#*|}; \
		if [ $$bench = top ]; then root=avc_tb; else root=avc_slice_tb; fi; \
		for side in before after; do \
			log=$(FIX1_BEFORE)/tests/$$side/$$name.log; \
			if $(call SIM_RUN,$(FIX1_BEFORE)/tests/$$side/$$bench.f,$$root,1) +test=$$name +seed=1 \
				+period_ns=$(FIX1_TEST_PERIOD_NS) > $$log 2>&1 && tail -n 1 $$log | grep -qx "BENCH PASS"; then \
				eval $$side=pass; \
			elif grep -q -- "$$message" $$log; then eval $$side=fail; \
			else eval $$side=error; fi; \
		done; \
		if [ $$before = fail ]; then b="fails, as it must"; else b="$$before: WRONG"; failed=$$((failed + 1)); fi; \
		if [ $$after = pass ]; then a="passes"; else a="$$after: WRONG"; failed=$$((failed + 1)); fi; \
		printf '%-18s %-26s %-26s\n' $$name "$$b" "$$a"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "fix1 tests: FAIL, $$failed results wrong, logs in $(FIX1_BEFORE)/tests"; exit 1; fi; \
	echo "fix1 tests: every new run fails on release 1.2 for its own reason and passes on release 1.3"

TARGETS += fix1-tests
