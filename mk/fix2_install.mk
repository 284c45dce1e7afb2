# Release 1.4: the merge buffer's install order against its round-robin bound, in both testbenches

FIX2_INSTALL := $(BUILD)/fix2/install_order
FIX2_INSTALL_CASE := $(BUILD)/fix2/install_order_selftest
FIX2_INSTALL_MONITOR := tests/monitors/avc_install_order_monitor.sv
FIX2_INSTALL_BEFORE_SRC := $(BUILD)/fix2/before/src
FIX2_INSTALL_SLICE_RUNS = $(shell python3 -c "import tomllib; \
	print(' '.join(tomllib.load(open('signoff/avc_slice_fix2.toml', 'rb'))['extra_bench'][0]['plusargs']))")
FIX2_INSTALL_TOP_RUNS = $(shell python3 -c "import json, tomllib; \
	design = json.load(open('designs/avc_top_fix2.json'))['bench']['plusargs']; \
	extra = tomllib.load(open('signoff/avc_top_fix2.toml', 'rb'))['extra_bench'][0]['plusargs']; \
	print(' '.join(design + extra))")

# Run both testbenches with the monitor bound into every merge buffer: sources folder, work folder.
# Each run's exit status goes beside its log, because the check judges it too.
define fix2_install_runs
	@rm -rf $(2) && mkdir -p $(2)/logs
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) $(patsubst $(FIX2_SRC)/%,$(1)/%,$(FIX2_SLICE_FILES)) \
		$(FIX2_INSTALL_MONITOR) > $(2)/slice.f
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) $(patsubst $(FIX2_SRC)/%,$(1)/%,$(FIX2_TOP_FILES)) \
		$(FIX2_INSTALL_MONITOR) > $(2)/top.f
	@printf 'slice %s\n' $(FIX2_INSTALL_SLICE_RUNS) > $(2)/runs.txt
	@printf 'top %s\n' $(FIX2_INSTALL_TOP_RUNS) >> $(2)/runs.txt
	@while read -r bench plusargs; do \
		name=$${bench}_$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/=/_/g'); \
		if [ $$bench = top ]; then root=avc_tb; else root=avc_slice_tb; fi; \
		start=$$(date +%s.%N); \
		$(call SIM_RUN,$(2)/$$bench.f,$$root,1) $$plusargs +seed=1 +period_ns=$(FIX2_TEST_PERIOD_NS) \
			< /dev/null > $(2)/logs/$$name.log 2>&1; \
		echo $$? > $(2)/logs/$$name.status; \
		echo "install order: $$bench $$plusargs, exit status $$(cat $(2)/logs/$$name.status)," \
			"$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s"; \
	done < $(2)/runs.txt
endef

.PHONY: fix2-install-order fix2-install-order-selftest
fix2-install-order: $(FIX2_SRC)/sources.sum
	$(call fix2_install_runs,$(FIX2_SRC),$(FIX2_INSTALL))
	@python3 scripts/install_order_check.py --logs $(FIX2_INSTALL)/logs --runs $(FIX2_INSTALL)/runs.txt \
		--report $(FIX2_INSTALL)/report.txt

# Bad input: release 1.3's RTL, which installs the lowest filled owner first, under release 1.4's
# testbench (the copy that the rule of the release 1.4 tests makes). Its answer_fairness runs fail
# as well, so the selftest asks for the monitor's flag.
fix2-install-order-selftest: $(FIX2_INSTALL_BEFORE_SRC)/sources.sum
	$(call fix2_install_runs,$(FIX2_INSTALL_BEFORE_SRC),$(FIX2_INSTALL_CASE))
	@if python3 scripts/install_order_check.py --logs $(FIX2_INSTALL_CASE)/logs --runs $(FIX2_INSTALL_CASE)/runs.txt \
		> $(FIX2_INSTALL_CASE)/check.log 2>&1; then cat $(FIX2_INSTALL_CASE)/check.log; \
		echo "selftest: FAIL, the check passed release 1.3's install order"; exit 1; fi
	@cat $(FIX2_INSTALL_CASE)/check.log
	@grep -q "installs ahead at cycle" $(FIX2_INSTALL_CASE)/check.log || \
		{ echo "selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "selftest: the check flags release 1.3's install order in $$(grep -c 'installs ahead at cycle' \
		$(FIX2_INSTALL_CASE)/check.log) waits"

TARGETS += fix2-install-order fix2-install-order-selftest
