# Release 1.4: the tests it adds, each against release 1.3's design and against the repaired one

FIX2_BEFORE := $(BUILD)/fix2/before
FIX2_BEFORE_SRC := $(FIX2_BEFORE)/src
FIX2_TEST_PATCHES := $(FIX1_PATCHES) $(filter-out fix2/rtl.patch,$(sort $(wildcard fix2/*.patch)))

# Release 1.3's sources with release 1.4's testbench and model, without its RTL repairs
$(FIX2_BEFORE_SRC)/sources.sum: $(FIX2_TEST_PATCHES) $(FIX1_FROZEN_SOURCES) FORCE
	@mkdir -p $(FIX2_BEFORE)
	@sha256sum $(FIX2_TEST_PATCHES) $(FIX1_FROZEN_SOURCES) > $(FIX2_BEFORE)/sources.sum.new
	@if cmp -s $(FIX2_BEFORE)/sources.sum.new $@; then rm $(FIX2_BEFORE)/sources.sum.new; else \
		echo "fix2 tests: patching a copy of rtl/, model/ and tb/ without the RTL repairs"; \
		rm -rf $(FIX2_BEFORE_SRC) && mkdir -p $(FIX2_BEFORE_SRC) && cp -r rtl model tb $(FIX2_BEFORE_SRC)/ && \
		for patch in $(FIX2_TEST_PATCHES); do \
			patch -p1 -s -d $(FIX2_BEFORE_SRC) < $$patch || { echo "fix2 tests: $$patch does not apply"; rm -rf $(FIX2_BEFORE_SRC); exit 1; }; \
		done && mv $(FIX2_BEFORE)/sources.sum.new $@; fi

# Each new run: testbench, run name, and the message with which it must fail on release 1.3
FIX2_NEW_TESTS := \
	"top|answer_fairness|cycles after its return, more than" \
	"slice|answer_fairness|after its fill, more than"

fix2_files = $(shell python3 -c "import json, tomllib; \
	top = json.load(open('designs/avc_top_fix2.json')); slice = json.load(open('designs/avc_slice_fix2.json')); \
	bench = tomllib.load(open('signoff/avc_slice_fix2.toml', 'rb'))['extra_bench'][0]; \
	print(' '.join(top['files'] + top['bench']['files']) if '$(1)' == 'top' else ' '.join(slice['files'] + bench['files']))")
FIX2_TOP_FILES = $(call fix2_files,top)
FIX2_SLICE_FILES = $(call fix2_files,slice)
FIX2_TEST_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('designs/avc_top_fix2.json'))['clocks'][0]['period_ns'])")

# File lists for both sources: the repaired copy, and the copy without the repairs
define fix2_test_lists
	@mkdir -p $(1)
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) $(patsubst $(FIX2_SRC)/%,$(2)/%,$(FIX2_TOP_FILES)) > $(1)/top.f
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) $(patsubst $(FIX2_SRC)/%,$(2)/%,$(FIX2_SLICE_FILES)) > $(1)/slice.f
endef

.PHONY: fix2-tests
fix2-tests: $(FIX2_SRC)/sources.sum $(FIX2_BEFORE_SRC)/sources.sum
	$(call fix2_test_lists,$(FIX2_BEFORE)/tests/before,$(FIX2_BEFORE_SRC))
	$(call fix2_test_lists,$(FIX2_BEFORE)/tests/after,$(FIX2_SRC))
	@failed=0; \
	printf '%-24s %-26s %-26s\n' run "release 1.3" "release 1.4"; \
	for entry in $(FIX2_NEW_TESTS); do \
		bench=$${entry%%|*}; rest=$${entry#*|}; name=$${rest%%|*}; message=$${rest#*|}; \
		if [ $$bench = top ]; then root=avc_tb; else root=avc_slice_tb; fi; \
		for side in before after; do \
			log=$(FIX2_BEFORE)/tests/$$side/$$name.log; \
			if $(call SIM_RUN,$(FIX2_BEFORE)/tests/$$side/$$bench.f,$$root,1) +test=$$name +seed=1 \
				+period_ns=$(FIX2_TEST_PERIOD_NS) > $$log 2>&1 && tail -n 1 $$log | grep -qx "BENCH PASS"; then \
				eval $$side=pass; \
			elif grep -q -- "$$message" $$log; then eval $$side=fail; \
			else eval $$side=error; fi; \
		done; \
		if [ $$before = fail ]; then b="fails, as it must"; else b="$$before: WRONG"; failed=$$((failed + 1)); fi; \
		if [ $$after = pass ]; then a="passes"; else a="$$after: WRONG"; failed=$$((failed + 1)); fi; \
		printf '%-24s %-26s %-26s\n' "$$name ($$bench)" "$$b" "$$a"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "fix2 tests: FAIL, $$failed results wrong, logs in $(FIX2_BEFORE)/tests"; exit 1; fi; \
	echo "fix2 tests: every new run fails on release 1.3 for its own reason and passes on release 1.4"

TARGETS += fix2-tests
