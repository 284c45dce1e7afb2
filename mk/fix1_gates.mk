# Release 1.3: the SRAM clock gates against every access kind, with the top-level testbench

FIX1_GATES := $(BUILD)/fix1/memory_gates
FIX1_GATE_MONITOR := tests/monitors/avc_memory_gate_monitor.sv
fix1_design_query = $(shell python3 -c "import json; d = json.load(open('designs/avc_top_fix1.json')); $(1)" 2>/dev/null)
FIX1_GATE_PERIOD_NS = $(call fix1_design_query,print(d['clocks'][0]['period_ns']))

# Run the testbench's runs with the monitor bound into each slice: sources folder, work folder, runs
define fix1_gate_runs
	@mkdir -p $(2)/logs
	@printf '%s\n' $(sort $(wildcard tb/cells/*.v)) \
		$(patsubst $(FIX1_SRC)/%,$(1)/%,$(call fix1_design_query,print(' '.join(d['files'] + d['bench']['files'])))) \
		$(FIX1_GATE_MONITOR) > $(2)/files.f
	@printf '%s\n' $(3) > $(2)/runs.txt
	@while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/=/_/g'); \
		echo "memory gates: $$plusargs"; \
		$(call SIM_RUN,$(2)/files.f,avc_tb,1) $$plusargs +period_ns=$(FIX1_GATE_PERIOD_NS) \
			> $(2)/logs/$$name.log 2>&1 || true; \
	done < $(2)/runs.txt
endef

.PHONY: fix1-memory-gates fix1-memory-gates-selftest
fix1-memory-gates: $(FIX1_SRC)/sources.sum
	$(call fix1_gate_runs,$(FIX1_SRC),$(FIX1_GATES),$(call fix1_design_query,print(' '.join(d['bench']['plusargs']))))
	@python3 scripts/memory_gate_check.py --logs $(FIX1_GATES)/logs --runs $(FIX1_GATES)/runs.txt \
		--report $(FIX1_GATES)/report.txt

# Bad input: the tag SRAM's enable without the sequencer's term, so that its accesses
# find the clock stopped
FIX1_GATE_CASE := $(BUILD)/fix1/memory_gates_selftest
fix1-memory-gates-selftest: $(FIX1_SRC)/sources.sum
	@rm -rf $(FIX1_GATE_CASE) && mkdir -p $(FIX1_GATE_CASE)
	@cp -r $(FIX1_SRC) $(FIX1_GATE_CASE)/src
	@sed -i 's/^\(    assign tag_clock_enable = init_active | walk_active\) | rmw_busy/\1/' $(FIX1_GATE_CASE)/src/rtl/avc_slice.sv
	@! cmp -s $(FIX1_SRC)/rtl/avc_slice.sv $(FIX1_GATE_CASE)/src/rtl/avc_slice.sv || \
		{ echo "selftest: the enable of the tag SRAM was not found"; exit 1; }
	$(call fix1_gate_runs,$(FIX1_GATE_CASE)/src,$(FIX1_GATE_CASE),+test=errors)
	@if python3 scripts/memory_gate_check.py --logs $(FIX1_GATE_CASE)/logs --runs $(FIX1_GATE_CASE)/runs.txt \
		> $(FIX1_GATE_CASE)/check.log 2>&1; then \
		echo "selftest: FAIL, the check passed an enable without the sequencer"; exit 1; fi
	@grep -q "clock gated" $(FIX1_GATE_CASE)/check.log || { cat $(FIX1_GATE_CASE)/check.log; \
		echo "selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "selftest: the check fails on a tag SRAM enable without the sequencer: $$(tail -n 1 $(FIX1_GATE_CASE)/check.log)"

TARGETS += fix1-memory-gates fix1-memory-gates-selftest
