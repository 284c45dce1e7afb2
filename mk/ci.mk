# Continuous integration

CI_BUILD := $(BUILD)/ci
CI_THREADS := 4
CI_SUBMAKE = $(MAKE) --no-print-directory THREADS=$(CI_THREADS) SLICE_THREADS=$(CI_THREADS)
CI_SLICE_BUILD = $(BUILD)/avc_slice
CI_TOP_NETLIST = $(BUILD)/avc_top/synth/avc_top.v

# Parts in four lanes side by side: the function checks of each level of
# release 1.0 and of release 1.4, the new tests of releases 1.3 and 1.4 against
# the design of the release before, and the layout with the checks that follow
# it, in the order they need one another. Releases 1.1 to 1.3 keep their targets
# (eco-src, pwr1-src, fix1-src and their sign-off configurations) outside CI.
CI_TOP_PARTS := top-function
CI_SLICE_PARTS := slice-function fix2-slice-function fix2-install
CI_FIX_PARTS := fix2-top-function fix2-tests fix1-tests
CI_LAYOUT_PARTS := slice-flow equiv slice-early top-synth top-early selftest
CI_PARTS := $(CI_TOP_PARTS) $(CI_SLICE_PARTS) $(CI_FIX_PARTS) $(CI_LAYOUT_PARTS)

# Run each part of a lane as its own make, with its log, and note its
# result and time
define ci_lane
	for part in $(1); do \
		part_start=$$(date +%s); \
		echo "ci: $$part started"; \
		if $(CI_SUBMAKE) ci-$$part > $(CI_BUILD)/logs/$$part.log 2>&1; then result=PASS; else result=FAIL; fi; \
		seconds=$$(($$(date +%s) - part_start)); \
		echo "$$part $$result $$seconds" > $(CI_BUILD)/results/$$part; \
		echo "ci: $$part $$result in $$seconds s, log $(CI_BUILD)/logs/$$part.log"; \
		if [ $$result = FAIL ]; then tail -n 20 $(CI_BUILD)/logs/$$part.log | sed 's/^/    /'; fi; \
	done
endef

.PHONY: ci
ci:
	@rm -rf $(CI_BUILD)/logs $(CI_BUILD)/results
	@mkdir -p $(CI_BUILD)/logs $(CI_BUILD)/results
	@echo "ci: four lanes side by side, $(CI_THREADS) threads a tool: $(CI_TOP_PARTS) | $(CI_SLICE_PARTS) | $(CI_FIX_PARTS) | $(CI_LAYOUT_PARTS)"
	@start=$$(date +%s); \
	{ $(call ci_lane,$(CI_TOP_PARTS)); } & \
	{ $(call ci_lane,$(CI_SLICE_PARTS)); } & \
	{ $(call ci_lane,$(CI_FIX_PARTS)); } & \
	$(call ci_lane,$(CI_LAYOUT_PARTS)); \
	wait; \
	echo "$$(($$(date +%s) - start))" > $(CI_BUILD)/results/wall
	@echo
	@printf '%-16s %-6s %8s\n' part result seconds
	@failed=0; \
	for part in $(CI_PARTS); do \
		if [ -f $(CI_BUILD)/results/$$part ]; then read name result seconds < $(CI_BUILD)/results/$$part; \
		else result=MISSING; seconds=-; fi; \
		printf '%-16s %-6s %8s\n' $$part $$result $$seconds; \
		[ "$$result" = PASS ] || failed=$$((failed + 1)); \
	done; \
	printf '%-16s %-6s %8s\n' "wall clock" "" $$(cat $(CI_BUILD)/results/wall); \
	if [ $$failed -gt 0 ]; then echo "ci: FAIL, $$failed parts failed"; exit 1; fi; \
	echo "ci: PASS"

# Function: sources, testbench, coverage and mutants at both levels. The slice is
# tested where it stands in the top's testbench.
.PHONY: ci-top-function ci-slice-function
ci-top-function ci-slice-function: ci-%-function:
	@echo "$@: $(SIGNOFF) run signoff/avc_$*.toml --only lock,design,bench,coverage,mutants"
	@$(SIGNOFF) run signoff/avc_$*.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
		--out $(CI_BUILD)/$*_function && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Function of release 1.1's top on the patched copy of the sources
.PHONY: ci-eco-function
ci-eco-function:
	@echo "$@: make eco-src, then $(SIGNOFF) run signoff/avc_top_eco1.toml --only lock,design,bench,coverage,mutants"
	@$(CI_SUBMAKE) eco-src
	@$(SIGNOFF) run signoff/avc_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
		--out $(CI_BUILD)/eco_function && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Function of both levels of release 1.2 on their patched copy of the sources
.PHONY: ci-pwr1-slice-function ci-pwr1-top-function
ci-pwr1-slice-function ci-pwr1-top-function: ci-pwr1-%-function:
	@echo "$@: make pwr1-src, then $(SIGNOFF) run signoff/avc_$*_pwr1.toml --only lock,design,bench,coverage,mutants"
	@$(CI_SUBMAKE) pwr1-src
	@$(SIGNOFF) run signoff/avc_$*_pwr1.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
		--out $(CI_BUILD)/pwr1_$*_function && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Function of both levels of release 1.3 on their patched copy of the sources
.PHONY: ci-fix1-slice-function ci-fix1-top-function
ci-fix1-slice-function ci-fix1-top-function: ci-fix1-%-function:
	@echo "$@: make fix1-src, then $(SIGNOFF) run signoff/avc_$*_fix1.toml --only lock,design,bench,coverage,mutants"
	@$(CI_SUBMAKE) fix1-src
	@$(SIGNOFF) run signoff/avc_$*_fix1.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
		--out $(CI_BUILD)/fix1_$*_function && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Function of both levels of release 1.4 on their patched copy of the sources
.PHONY: ci-fix2-slice-function ci-fix2-top-function
ci-fix2-slice-function ci-fix2-top-function: ci-fix2-%-function:
	@echo "$@: make fix2-src, then $(SIGNOFF) run signoff/avc_$*_fix2.toml --only lock,design,bench,coverage,mutants"
	@$(CI_SUBMAKE) fix2-src
	@$(SIGNOFF) run signoff/avc_$*_fix2.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
		--out $(CI_BUILD)/fix2_$*_function && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# The tests that release 1.4 adds, against release 1.3's design and against its own
.PHONY: ci-fix2-tests
ci-fix2-tests:
	@echo "$@: make fix2-tests"
	@$(CI_SUBMAKE) fix2-tests && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# The install order of release 1.4 against its bound, and release 1.3's RTL against it
.PHONY: ci-fix2-install
ci-fix2-install:
	@echo "$@: make fix2-install-order fix2-install-order-selftest"
	@$(CI_SUBMAKE) fix2-install-order fix2-install-order-selftest && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# The tests that release 1.3 adds, against release 1.2's design and against its own
.PHONY: ci-fix1-tests
ci-fix1-tests:
	@echo "$@: make fix1-tests"
	@$(CI_SUBMAKE) fix1-tests && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Slice from synthesis through global placement and scan stitch, with the
# floorplan and scan check. The stages stop on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply pin.
.PHONY: ci-slice-flow
ci-slice-flow:
	@echo "$@: make slice-ci"
	@$(CI_SUBMAKE) slice-ci && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Equivalence of the stitched slice netlist with the slice RTL
.PHONY: ci-equiv
ci-equiv:
	@echo "$@: make equiv-slice"
	@$(CI_SUBMAKE) equiv-slice && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Early sign-off of the stitched slice
.PHONY: ci-slice-early
ci-slice-early: $(CI_SLICE_BUILD)/5_scan_stitch.odb
	@echo "$@: $(SIGNOFF) run signoff/avc_slice.toml --early $(CI_SLICE_BUILD)/5_scan_stitch.def"
	@$(SIGNOFF) run signoff/avc_slice.toml --early $(CI_SLICE_BUILD)/5_scan_stitch.def -j $(CI_THREADS) \
		--out $(CI_BUILD)/slice_early && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Slice views and the top synthesis, which times the slices by them. The
# top's early run reads the views of every corner.
.PHONY: ci-top-synth
ci-top-synth:
	@echo "$@: make slice-views top-synth"
	@$(CI_SUBMAKE) slice-views top-synth && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Early sign-off of the synthesized top
.PHONY: ci-top-early
ci-top-early: $(CI_TOP_NETLIST)
	@echo "$@: $(SIGNOFF) run signoff/avc_top.toml --early $(CI_TOP_NETLIST)"
	@$(SIGNOFF) run signoff/avc_top.toml --early $(CI_TOP_NETLIST) -j $(CI_THREADS) \
		--out $(CI_BUILD)/top_early && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Self-tests: every check that CI adds to the flow, the floorplan check and
# the equivalence job must stop on a broken input
CI_SELFTEST := $(CI_BUILD)/selftest
ci_stage_case = python3 scripts/stage_selftest.py --name $(1) --run "$(call PNR_SCRIPT,$(CI_THREADS))" \
	--stage $(2) --database $(CI_SLICE_BUILD)/$(3).odb --work $(CI_SELFTEST)/$(1) $(4) --expect "$(5)"
CI_FUNC_SDC := --sdc tests/cases/avc_slice_func_$$case.sdc constraints/avc_slice_func.sdc

.PHONY: ci-selftest
ci-selftest: $(CI_SLICE_BUILD)/4_global_place.odb
	@mkdir -p $(CI_SELFTEST)
	@failed=0; \
	case=unmatched; $(call ci_stage_case,sdc_$$case,global_place,3_scan_swap,$(CI_FUNC_SDC),SDC reader warnings) \
		|| failed=$$((failed + 1)); \
	case=unconstrained; $(call ci_stage_case,sdc_$$case,scan_stitch,4_global_place,$(CI_FUNC_SDC),leave endpoints untimed) \
		|| failed=$$((failed + 1)); \
	case=slice_macro_overlap; $(call ci_stage_case,$$case,scan_stitch,4_global_place,--edit tests/cases/$$case.tcl,overlaps u_data_ram0) \
		|| failed=$$((failed + 1)); \
	case=slice_macro_off_grid; $(call ci_stage_case,$$case,scan_stitch,4_global_place,--edit tests/cases/$$case.tcl,off the site grid) \
		|| failed=$$((failed + 1)); \
	case=slice_open_supply; $(call ci_stage_case,$$case,scan_stitch,4_global_place,--edit tests/cases/$$case.tcl,on no supply net) \
		|| failed=$$((failed + 1)); \
	echo "selftest floorplan_bad: floorplan check on tests/cases/check_floorplan_bad.def"; \
	python3 scripts/check_floorplan.py --def tests/cases/check_floorplan_bad.def --settings flow/avc_slice/settings.tcl \
		$(addprefix --lef ,$(SLICE_LEFS)) > $(CI_SELFTEST)/floorplan_bad.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then echo "selftest floorplan_bad: PASS, $$(tail -n 1 $(CI_SELFTEST)/floorplan_bad.log)"; \
	else echo "selftest floorplan_bad: FAIL, exit $$status where 1 was expected"; failed=$$((failed + 1)); fi; \
	$(CI_SUBMAKE) equiv-selftest || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "$@: FAIL, $$failed self-tests"; exit 1; fi; \
	echo "$@: PASS"

TARGETS += ci ci-top-function ci-slice-function ci-eco-function ci-pwr1-slice-function ci-pwr1-top-function \
	ci-fix1-slice-function ci-fix1-top-function ci-fix1-tests ci-fix2-slice-function ci-fix2-top-function \
	ci-fix2-tests ci-fix2-install ci-slice-flow ci-equiv ci-slice-early ci-top-synth \
	ci-top-early ci-selftest
