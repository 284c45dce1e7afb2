# Release 1.2: the SRAM clock gates against every access kind, with the top-level testbench

PWR1_GATES := $(BUILD)/pwr1/memory_gates
PWR1_GATE_MONITOR := tests/monitors/avc_memory_gate_monitor.sv
pwr1_design_query = $(shell python3 -c "import json; d = json.load(open('designs/avc_top_pwr1.json')); $(1)" 2>/dev/null)
PWR1_GATE_PERIOD_NS = $(call pwr1_design_query,print(d['clocks'][0]['period_ns']))

# Run the testbench's runs with the monitor bound into each slice: sources folder, work folder, runs
define pwr1_gate_runs
	@mkdir -p $(2)/logs
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) \
		$(patsubst $(PWR1_SRC)/%,$(1)/%,$(call pwr1_design_query,print(' '.join(d['files'] + d['bench']['files'])))) \
		$(PWR1_GATE_MONITOR) > $(2)/files.f
	@printf '%s\n' $(3) > $(2)/runs.txt
	@while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/=/_/g'); \
		echo "memory gates: $$plusargs"; \
		$(call SIM_RUN,$(2)/files.f,avc_tb,1) $$plusargs +period_ns=$(PWR1_GATE_PERIOD_NS) \
			> $(2)/logs/$$name.log 2>&1 || true; \
	done < $(2)/runs.txt
endef

.PHONY: pwr1-memory-gates pwr1-memory-gates-selftest
pwr1-memory-gates: $(PWR1_SRC)/sources.sum
	$(call pwr1_gate_runs,$(PWR1_SRC),$(PWR1_GATES),$(call pwr1_design_query,print(' '.join(d['bench']['plusargs']))))
	@python3 scripts/memory_gate_check.py --logs $(PWR1_GATES)/logs --runs $(PWR1_GATES)/runs.txt \
		--report $(PWR1_GATES)/report.txt

# Bad input: the tag SRAM's enable without the sequencer's term, so that its accesses
# find the clock stopped
PWR1_GATE_CASE := $(BUILD)/pwr1/memory_gates_selftest
pwr1-memory-gates-selftest: $(PWR1_SRC)/sources.sum
	@rm -rf $(PWR1_GATE_CASE) && mkdir -p $(PWR1_GATE_CASE)
	@cp -r $(PWR1_SRC) $(PWR1_GATE_CASE)/src
	@sed -i 's/^\(    assign tag_clock_enable = init_active | walk_active\) | rmw_busy/\1/' $(PWR1_GATE_CASE)/src/rtl/avc_slice.sv
	@! cmp -s $(PWR1_SRC)/rtl/avc_slice.sv $(PWR1_GATE_CASE)/src/rtl/avc_slice.sv || \
		{ echo "selftest: the enable of the tag SRAM was not found"; exit 1; }
	$(call pwr1_gate_runs,$(PWR1_GATE_CASE)/src,$(PWR1_GATE_CASE),+test=errors)
	@if python3 scripts/memory_gate_check.py --logs $(PWR1_GATE_CASE)/logs --runs $(PWR1_GATE_CASE)/runs.txt \
		> $(PWR1_GATE_CASE)/check.log 2>&1; then \
		echo "selftest: FAIL, the check passed an enable without the sequencer"; exit 1; fi
	@grep -q "clock gated" $(PWR1_GATE_CASE)/check.log || { cat $(PWR1_GATE_CASE)/check.log; \
		echo "selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "selftest: the check fails on a tag SRAM enable without the sequencer: $$(tail -n 1 $(PWR1_GATE_CASE)/check.log)"

TARGETS += pwr1-memory-gates pwr1-memory-gates-selftest
