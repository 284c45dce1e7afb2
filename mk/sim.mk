# Top-level testbench: one run in the simulator, every run in Verilator

BENCH_JSON ?= designs/avc_top.json
SIM_BUILD := $(BUILD)/sim
BENCH_TOP := avc_tb
TEST ?= workload
SEED ?= 1

# Verilator and its build options, as the sign-off bench check uses it
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module $(BENCH_TOP) -j $(THREADS) --build-jobs $(THREADS)

# Sources, runs and clock period come from the design description; the kit cell models
# stand in for the ones that sign-off supplies.
bench_query = $(shell python3 -c "import json; d = json.load(open('$(BENCH_JSON)')); $(1)" 2>/dev/null)
BENCH_SOURCES = $(call bench_query,print(' '.join(d['files'] + d['bench']['files'])))
BENCH_PERIOD_NS = $(call bench_query,print(d['clocks'][0]['period_ns']))
BENCH_CELLS := $(sort $(wildcard tb/cells/*.v))

# Lists are rewritten on every call and keep their date while their text holds
.PHONY: sim-refresh
sim-refresh:

$(SIM_BUILD)/files.f: $(BENCH_JSON) sim-refresh
	@mkdir -p $(@D)
	@test -n "$(BENCH_SOURCES)" || { echo "sim: no bench in $(BENCH_JSON)"; exit 1; }
	@printf '%s\n' $(BENCH_CELLS) $(BENCH_SOURCES) > $@.part
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(SIM_BUILD)/runs.txt: $(BENCH_JSON) sim-refresh
	@mkdir -p $(@D)
	@python3 -c "import json; [print(p) for p in json.load(open('$(BENCH_JSON)'))['bench']['plusargs']]" > $@.part
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(SIM_BUILD)/verilator/V$(BENCH_TOP): $(SIM_BUILD)/files.f $(shell cat $(SIM_BUILD)/files.f 2>/dev/null)
	@echo "sim: building the bench in Verilator"
	@rm -rf $(@D)
	@$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) -f $< > $(SIM_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 30 $(SIM_BUILD)/verilator_build.log; exit 1; }

# Every run as sign-off runs it, from the project root with the clock period last
.PHONY: bench sim
bench: $(SIM_BUILD)/verilator/V$(BENCH_TOP) $(SIM_BUILD)/runs.txt
	@mkdir -p $(SIM_BUILD)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		log=$(SIM_BUILD)/logs/$$name.log; \
		start=$$(date +%s.%N); \
		$< $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		last=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | grep -v '^FIGURE ' | grep -v '^ *$$' | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" $$log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf '%-4s %-28s %6.2f s  %s\n' $$verdict "$$name" $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(SIM_BUILD)/runs.txt; \
	printf 'bench: %d failed, %.1f s in all\n' $$failed $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	test $$failed -eq 0

# One run in the simulator, four-state
sim: $(SIM_BUILD)/files.f
	@test -n '$(value SIM_RUN)' || { echo "sim: tools/tools.mk does not define SIM_RUN"; exit 1; }
	@mkdir -p $(SIM_BUILD)/logs
	$(call SIM_RUN,$(SIM_BUILD)/files.f,$(BENCH_TOP),$(SEED)) +test=$(TEST) +seed=$(SEED) \
		+period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(SIM_BUILD)/logs/sim_$(TEST).log
	@tail -n 1 $(SIM_BUILD)/logs/sim_$(TEST).log | grep -qx "BENCH PASS"

TARGETS += bench sim

# Slice testbench: the slice alone, with the sources and runs that its sign-off configuration names
SLICE_BENCH_BUILD := $(BUILD)/sim_slice
SLICE_BENCH_CONFIG := signoff/avc_slice.toml
slice_bench_query = $(shell python3 -c "import json, tomllib; d = json.load(open('designs/avc_slice.json')); \
	b = tomllib.load(open('$(SLICE_BENCH_CONFIG)', 'rb'))['extra_bench'][0]; $(1)" 2>/dev/null)
SLICE_BENCH_TOP = $(call slice_bench_query,print(b['top']))
SLICE_BENCH_SOURCES = $(call slice_bench_query,print(' '.join(d['files'] + b['files'])))

$(SLICE_BENCH_BUILD)/files.f: designs/avc_slice.json $(SLICE_BENCH_CONFIG) sim-refresh
	@mkdir -p $(@D)
	@test -n "$(SLICE_BENCH_SOURCES)" || { echo "sim: no slice bench in $(SLICE_BENCH_CONFIG)"; exit 1; }
	@printf '%s\n' $(BENCH_CELLS) $(SLICE_BENCH_SOURCES) > $@.part
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(SLICE_BENCH_BUILD)/runs.txt: $(SLICE_BENCH_CONFIG) sim-refresh
	@mkdir -p $(@D)
	@python3 -c "import tomllib; [print(p) for p in tomllib.load(open('$(SLICE_BENCH_CONFIG)', 'rb'))['extra_bench'][0]['plusargs']]" > $@.part
	@cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(SLICE_BENCH_BUILD)/verilator/Vbench: $(SLICE_BENCH_BUILD)/files.f $(shell cat $(SLICE_BENCH_BUILD)/files.f 2>/dev/null)
	@echo "sim: building the slice bench in Verilator"
	@rm -rf $(@D)
	@$(VERILATOR) $(filter-out --top-module $(BENCH_TOP),$(VERILATOR_FLAGS)) --top-module $(SLICE_BENCH_TOP) \
		--prefix Vbench --Mdir $(@D) -f $< > $(SLICE_BENCH_BUILD)/verilator_build.log 2>&1 \
		|| { tail -n 30 $(SLICE_BENCH_BUILD)/verilator_build.log; exit 1; }

.PHONY: bench-slice
bench-slice: $(SLICE_BENCH_BUILD)/verilator/Vbench $(SLICE_BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
		log=$(SLICE_BENCH_BUILD)/$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g').log; \
		$< $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | grep -v '^ *$$' | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" $$log; then \
			echo "PASS $$plusargs"; \
		else \
			echo "FAIL $$plusargs, log $$log"; failed=$$((failed + 1)); \
		fi; \
	done < $(SLICE_BENCH_BUILD)/runs.txt; \
	test $$failed -eq 0

TARGETS += bench-slice
