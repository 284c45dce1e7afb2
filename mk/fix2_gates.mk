# Release 1.4: the SRAM clock gates against every access kind, with the top-level testbench

FIX2_GATES := $(BUILD)/fix2/memory_gates
FIX2_GATE_MONITOR := tests/monitors/avc_memory_gate_monitor.sv
fix2_design_query = $(shell python3 -c "import json; d = json.load(open('designs/avc_top_fix2.json')); $(1)" 2>/dev/null)
FIX2_GATE_PERIOD_NS = $(call fix2_design_query,print(d['clocks'][0]['period_ns']))
# The top's extra runs of releases 1.3 and 1.4, from its sign-off configuration
FIX2_GATE_EXTRA_RUNS = $(shell python3 -c "import tomllib; c = tomllib.load(open('signoff/avc_top_fix2.toml', 'rb')); \
	print(' '.join(p for b in c['extra_bench'] if b['top'] == 'avc_tb' for p in b['plusargs']))")

# Run the testbench's runs with the monitor bound into each slice: sources folder, work folder, runs
define fix2_gate_runs
	@mkdir -p $(2)/logs
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) \
		$(patsubst $(FIX2_SRC)/%,$(1)/%,$(call fix2_design_query,print(' '.join(d['files'] + d['bench']['files'])))) \
		$(FIX2_GATE_MONITOR) > $(2)/files.f
	@printf '%s\n' $(3) > $(2)/runs.txt
	@while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/=/_/g'); \
		echo "memory gates: $$plusargs"; \
		$(call SIM_RUN,$(2)/files.f,avc_tb,1) $$plusargs +period_ns=$(FIX2_GATE_PERIOD_NS) \
			> $(2)/logs/$$name.log 2>&1 || true; \
	done < $(2)/runs.txt
endef

.PHONY: fix2-memory-gates fix2-memory-gates-selftest
fix2-memory-gates: $(FIX2_SRC)/sources.sum
	$(call fix2_gate_runs,$(FIX2_SRC),$(FIX2_GATES),$(call fix2_design_query,print(' '.join(d['bench']['plusargs']))) $(FIX2_GATE_EXTRA_RUNS))
	@python3 scripts/memory_gate_check.py --logs $(FIX2_GATES)/logs --runs $(FIX2_GATES)/runs.txt \
		--report $(FIX2_GATES)/report.txt

# Bad input: the tag SRAM's enable without the sequencer's term, so that its accesses
# find the clock stopped
FIX2_GATE_CASE := $(BUILD)/fix2/memory_gates_selftest
fix2-memory-gates-selftest: $(FIX2_SRC)/sources.sum
	@rm -rf $(FIX2_GATE_CASE) && mkdir -p $(FIX2_GATE_CASE)
	@cp -r $(FIX2_SRC) $(FIX2_GATE_CASE)/src
	@sed -i 's/^\(    assign tag_clock_enable = init_active | walk_active\) | rmw_busy/\1/' $(FIX2_GATE_CASE)/src/rtl/avc_slice.sv
	@! cmp -s $(FIX2_SRC)/rtl/avc_slice.sv $(FIX2_GATE_CASE)/src/rtl/avc_slice.sv || \
		{ echo "selftest: the enable of the tag SRAM was not found"; exit 1; }
	$(call fix2_gate_runs,$(FIX2_GATE_CASE)/src,$(FIX2_GATE_CASE),+test=errors)
	@if python3 scripts/memory_gate_check.py --logs $(FIX2_GATE_CASE)/logs --runs $(FIX2_GATE_CASE)/runs.txt \
		> $(FIX2_GATE_CASE)/check.log 2>&1; then \
		echo "selftest: FAIL, the check passed an enable without the sequencer"; exit 1; fi
	@grep -q "clock gated" $(FIX2_GATE_CASE)/check.log || { cat $(FIX2_GATE_CASE)/check.log; \
		echo "selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "selftest: the check fails on a tag SRAM enable without the sequencer: $$(tail -n 1 $(FIX2_GATE_CASE)/check.log)"

TARGETS += fix2-memory-gates fix2-memory-gates-selftest
