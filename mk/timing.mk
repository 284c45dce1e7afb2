# Timing across both levels, and the design targets that sign-off does not measure

TIMING_BUILD := $(BUILD)/timing
TIMING_REPORTS := $(BUILD)/reports
TIMING_THREADS := 4
TIMING_RUN = $(call PNR_SCRIPT,$(TIMING_THREADS))
TIMING_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
comma := ,

# Inputs: each level's final netlist, DEF and parasitics of a corner (% stands for SS or FF).
# By default the sign-off runs' own; TIMING_DATA=placed takes a database of each level's
# flow before routing, with estimated parasitics, instead.
TIMING_DATA ?= signoff
TIMING_SLICE_STAGE ?= 6_place
TIMING_TOP_STAGE ?= 7_place
ifeq ($(TIMING_DATA),placed)
TIMING_SLICE_OUT ?= $(TIMING_BUILD)/placed/avc_slice
TIMING_TOP_OUT ?= $(TIMING_BUILD)/placed/avc_top
TIMING_CLOCK_TREE ?= 0
TIMING_LABEL ?= $(TIMING_SLICE_STAGE) and $(TIMING_TOP_STAGE) with estimated parasitics$(if $(filter 0,$(TIMING_CLOCK_TREE)),$(comma) ideal clocks)
TIMING_VIEWS := timing-placed-views
else
TIMING_SLICE_OUT ?= $(BUILD)/signoff/avc_slice
TIMING_TOP_OUT ?= $(BUILD)/signoff/avc_top
TIMING_CLOCK_TREE ?= 1
TIMING_LABEL ?= the routed levels with extracted parasitics
TIMING_VIEWS :=
endif
TIMING_SLICE_NETLIST ?= $(TIMING_SLICE_OUT)/layout/final.v
TIMING_TOP_NETLIST ?= $(TIMING_TOP_OUT)/layout/final.v
TIMING_SLICE_DEF ?= $(TIMING_SLICE_OUT)/layout/final.def
TIMING_TOP_DEF ?= $(TIMING_TOP_OUT)/layout/final.def
TIMING_SLICE_SPEF ?= $(TIMING_SLICE_OUT)/parasitics/%.spef
TIMING_TOP_SPEF ?= $(TIMING_TOP_OUT)/parasitics/%.spef
TIMING_SLICE_LEF ?= $(BUILD)/avc_slice/views/avc_slice.lef
TIMING_SLICE_FLOORPLAN ?= $(BUILD)/avc_slice/reports/floorplan.rpt
TIMING_LEFS = $(TIMING_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TIMING_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(TIMING_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(TIMING_PLATFORM)/lef/fakeram_256x128.lef $(TIMING_SLICE_LEF)

# Run one flat session: script, mode, corner, raw report, and any further settings.
# A session that fails leaves no raw report, and the judge that reads it then fails.
define timing_session
	@mkdir -p $(dir $(4))
	@echo "timing: $(1), $(2) at $(3)"
	@rm -f $(4)
	@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) TIMING_THREADS=$(TIMING_THREADS) \
		FLAT_SLICE_NETLIST=$(TIMING_SLICE_NETLIST) FLAT_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
		FLAT_SLICE_SPEF=$(subst %,$(3),$(TIMING_SLICE_SPEF)) FLAT_TOP_SPEF=$(subst %,$(3),$(TIMING_TOP_SPEF)) \
		FLAT_CLOCK_TREE=$(TIMING_CLOCK_TREE) $(5) \
		$(TIMING_RUN) scripts/$(1).tcl > $(basename $(4)).log 2>&1 || \
		{ tail -n 5 $(basename $(4)).log; echo "timing: $(1), $(2) at $(3) failed, see $(basename $(4)).log"; }
endef

# Netlists, DEFs and estimated parasitics of the levels before routing
.PHONY: timing-placed-views
timing-placed-views:
	@for level in avc_slice:$(TIMING_SLICE_STAGE) avc_top:$(TIMING_TOP_STAGE); do \
		name=$${level%%:*}; \
		echo "timing: placed views of $$name"; \
		mkdir -p $(TIMING_BUILD)/placed/$$name; \
		PLACED_DB=$(BUILD)/$$name/$${level#*:}.odb PLACED_OUT=$(TIMING_BUILD)/placed/$$name \
			TIMING_THREADS=$(TIMING_THREADS) $(TIMING_RUN) scripts/placed_views.tcl \
			> $(TIMING_BUILD)/placed/$$name/views.log 2>&1 || \
			{ tail -n 5 $(TIMING_BUILD)/placed/$$name/views.log; exit 1; }; \
	done

# Flat timing: both modes, each corner in a session of its own
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
.PHONY: flat-timing
flat-timing: $(TIMING_VIEWS)
	$(call timing_session,flat_timing,func,SS,$(TIMING_BUILD)/flat/func_SS.txt)
	$(call timing_session,flat_timing,func,FF,$(TIMING_BUILD)/flat/func_FF.txt)
	$(call timing_session,flat_timing,shift,SS,$(TIMING_BUILD)/flat/shift_SS.txt)
	$(call timing_session,flat_timing,shift,FF,$(TIMING_BUILD)/flat/shift_FF.txt)
	@python3 scripts/flat_timing.py $(foreach session,$(FLAT_SESSIONS),--session $(TIMING_BUILD)/flat/$(session).txt) \
		--data "$(TIMING_LABEL)" --report $(TIMING_REPORTS)/flat_timing.rpt

# Slice port budgets: setup at the slow corner, hold at the fast one
.PHONY: slice-budgets
slice-budgets: $(TIMING_VIEWS)
	$(call timing_session,slice_budgets,func,SS,$(TIMING_BUILD)/budgets/func_SS.txt)
	$(call timing_session,slice_budgets,func,FF,$(TIMING_BUILD)/budgets/func_FF.txt)
	@python3 scripts/slice_budgets.py --setup-session $(TIMING_BUILD)/budgets/func_SS.txt \
		--hold-session $(TIMING_BUILD)/budgets/func_FF.txt --slice-sdc constraints/avc_slice_func.sdc \
		--top-sdc constraints/avc_top_func.sdc --top-def $(TIMING_TOP_DEF) \
		--data "$(TIMING_LABEL)" --report $(TIMING_REPORTS)/slice_budgets.rpt

# Clock skew across both levels at each corner
.PHONY: clock-skew
clock-skew: $(TIMING_VIEWS)
	$(call timing_session,clock_skew,func,SS,$(TIMING_BUILD)/skew/func_SS.txt)
	$(call timing_session,clock_skew,func,FF,$(TIMING_BUILD)/skew/func_FF.txt)
	@python3 scripts/clock_skew.py --session $(TIMING_BUILD)/skew/func_SS.txt \
		--session $(TIMING_BUILD)/skew/func_FF.txt --data "$(TIMING_LABEL)" --report $(TIMING_REPORTS)/clock_skew.rpt

# Utilization, threshold mix and cell counts
.PHONY: design-targets
design-targets: $(TIMING_VIEWS)
	@python3 scripts/design_targets.py --slice-def $(TIMING_SLICE_DEF) --top-def $(TIMING_TOP_DEF) \
		$(addprefix --lef ,$(TIMING_LEFS)) --slice-settings flow/avc_slice/settings.tcl \
		--floorplan-report $(TIMING_SLICE_FLOORPLAN) \
		--data "$(TIMING_LABEL)" --report $(TIMING_REPORTS)/design_targets.rpt

TARGETS += flat-timing slice-budgets clock-skew design-targets

# Each check must fail on a bad input, with the miss that the input was made for.
# Arguments: case, command, its report, and a line the report must hold.
TIMING_CASES := $(TIMING_BUILD)/selftest
define timing_bad_input
	@echo "timing-selftest: $(1), which must fail"
	@if $(2) > $(3).out 2>&1; then cat $(3).out; echo "timing-selftest: $(1) passed a bad input"; exit 1; fi
	@grep -F -e '$(4)' $(3) || { cat $(3).out; echo "timing-selftest: $(1) failed, but not with: $(4)"; exit 1; }
endef

.PHONY: timing-selftest
timing-selftest: $(TIMING_VIEWS)
	@mkdir -p $(TIMING_CASES)
	@python3 scripts/timing_cases.py third-stage --bit 5 --input $(TIMING_TOP_NETLIST) --output $(TIMING_CASES)/third_stage.v
	@python3 scripts/timing_cases.py late-clock --copy u_slice5 --buffers 16 --input $(TIMING_TOP_NETLIST) \
		--output $(TIMING_CASES)/late_clock.v
	@python3 scripts/timing_cases.py slvt-def --input $(TIMING_SLICE_DEF) --output $(TIMING_CASES)/slvt.def
	@python3 scripts/timing_cases.py tight-budget --budget 100 --input constraints/avc_slice_func.sdc \
		--output $(TIMING_CASES)/tight_budget.sdc

	$(call timing_session,flat_timing,func,SS,$(TIMING_CASES)/no_spef.txt,FLAT_TOP_SPEF=$(TIMING_CASES)/absent.spef)
	$(call timing_bad_input,flat timing without the top parasitics,\
		python3 scripts/flat_timing.py --session $(TIMING_CASES)/no_spef.txt --expect func:SS --data bad \
		--report $(TIMING_CASES)/no_spef.rpt,$(TIMING_CASES)/no_spef.rpt,FAIL$(comma) cannot run)

	$(call timing_session,flat_timing,func,SS,$(TIMING_CASES)/wrong_path.txt,\
		FLAT_SLICE_PATHS="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice6")
	$(call timing_bad_input,flat timing with u_slice7's parasitics read under u_slice6,\
		python3 scripts/flat_timing.py --session $(TIMING_CASES)/wrong_path.txt --expect func:SS --data bad \
		--report $(TIMING_CASES)/wrong_path.rpt,$(TIMING_CASES)/wrong_path.rpt,MISS  loaded drivers without parasitics)

	$(call timing_session,flat_timing,func,SS,$(TIMING_CASES)/third_stage.txt,FLAT_TOP_NETLIST=$(TIMING_CASES)/third_stage.v)
	$(call timing_bad_input,pass-through with a third register on bit 5,\
		python3 scripts/flat_timing.py --session $(TIMING_CASES)/third_stage.txt --expect func:SS --data bad \
		--report $(TIMING_CASES)/third_stage.rpt,$(TIMING_CASES)/third_stage.rpt,bit 5: 3 stages)

	$(call timing_session,clock_skew,func,SS,$(TIMING_CASES)/late_clock.txt,FLAT_TOP_NETLIST=$(TIMING_CASES)/late_clock.v)
	$(call timing_bad_input,clock skew with 16 buffers ahead of u_slice5's clock pin,\
		python3 scripts/clock_skew.py --session $(TIMING_CASES)/late_clock.txt --expect func:SS --data bad \
		--report $(TIMING_CASES)/late_clock.rpt,$(TIMING_CASES)/late_clock.rpt,MISS  clk: skew)
	@grep -q 'MISS  clk: skew .* at u_slice5/' $(TIMING_CASES)/late_clock.rpt || \
		{ echo "timing-selftest: neither end of the skew lies in u_slice5"; exit 1; }

	$(call timing_session,slice_budgets,func,SS,$(TIMING_CASES)/budgets_SS.txt)
	$(call timing_session,slice_budgets,func,FF,$(TIMING_CASES)/budgets_FF.txt)
	$(call timing_bad_input,slice budgets against a slice closed with 100 ps outside,\
		python3 scripts/slice_budgets.py --setup-session $(TIMING_CASES)/budgets_SS.txt \
		--hold-session $(TIMING_CASES)/budgets_FF.txt --slice-sdc $(TIMING_CASES)/tight_budget.sdc \
		--top-sdc constraints/avc_top_func.sdc --top-def $(TIMING_TOP_DEF) --data bad \
		--report $(TIMING_CASES)/tight_budget.rpt,$(TIMING_CASES)/tight_budget.rpt,MISS  setup$(comma) Requests and queue credits)

	$(call timing_bad_input,design targets with every slice cell SLVT,\
		python3 scripts/design_targets.py --slice-def $(TIMING_CASES)/slvt.def --top-def $(TIMING_TOP_DEF) \
		$(addprefix --lef ,$(TIMING_LEFS)) --slice-settings flow/avc_slice/settings.tcl \
		--floorplan-report $(TIMING_SLICE_FLOORPLAN) --data bad \
		--report $(TIMING_CASES)/slvt.rpt,$(TIMING_CASES)/slvt.rpt,MISS  avc_slice:)
	@echo "timing-selftest: every check failed on its bad input"

TARGETS += timing-selftest
