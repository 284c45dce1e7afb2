# Hand-off constraints resolved to plain SDC, and their slack check

HANDOFF_SDC_LEVELS := avc_slice avc_top
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CHECK_CORNERS := SS FF
HANDOFF_SDC_TOLERANCE := 1.0

# The slice's shift mode differs by up to 1.07 ps: no register's early and late
# arrival lies within 1 ps of the mean-arrival pick at SS, TT and FF alike
# Release 1.3's slice differs by up to 1.08 ps in func mode at FF for the same reason; a
# setting of its hand-off (views_fix1.mk) lists that mode with its bound
HANDOFF_SDC_SLICE_FUNC_BOUND ?=
HANDOFF_SDC_LISTED_avc_slice := --listed shift 1.2 \"no one register matches the mean-arrival pick within 1 ps at every corner\" \
	$(if $(HANDOFF_SDC_SLICE_FUNC_BOUND),--listed func $(HANDOFF_SDC_SLICE_FUNC_BOUND) \"no one register matches the mean-arrival pick within 1 ps at every corner\")

# Release 1.1's top differs by up to 1.06 ps in both modes for the same reason, at clk's SS
# pick; a setting of its hand-off (views_eco.mk) lists both modes with their bound
HANDOFF_SDC_TOP_BOUND ?=
HANDOFF_SDC_LISTED_avc_top := $(if $(HANDOFF_SDC_TOP_BOUND),$(foreach mode,func shift,--listed $(mode) \
	$(HANDOFF_SDC_TOP_BOUND) \"no one register matches the mean-arrival pick within 1 ps at every corner\"))
HANDOFF_SDC_JOBS := 4

# The copy's reference pin is taken from the project's own sessions at every
# corner, so that it stands for the mean-arrival pick at each. The sessions run
# in openroad at one thread each, one corner a session, as sign-off's do:
# the mean-arrival procedure takes another branch under the router.
HANDOFF_SDC_PICK_CORNERS := SS TT FF
HANDOFF_SDC_TIMER ?= openroad
HANDOFF_SDC_TCL ?= tclsh

# Inputs of each level: the views that the hand-off folder copies; the top reads the slice's views
handoff_sdc_netlist = $(if $(filter avc_top,$(1)),$(HANDOFF_TOP_BUILD)/final/avc_top.v,$(HANDOFF_SLICE_BUILD)/final/avc_slice.v)
handoff_sdc_spef = $(if $(filter avc_top,$(1)),$(TOP_VIEWS)/avc_top.spef,$(HANDOFF_SLICE_BUILD)/views/avc_slice.spef)
handoff_sdc_block_lefs = $(if $(filter avc_top,$(1)),$(HANDOFF_SLICE_VIEWS)/avc_slice.lef)
handoff_sdc_block_libs = $(if $(filter avc_top,$(1)),$(HANDOFF_SLICE_VIEWS)/avc_slice_%.lib)
handoff_sdc_inputs = $(call handoff_sdc_netlist,$(1)) $(call handoff_sdc_spef,$(1)) $(call handoff_sdc_block_lefs,$(1)) \
	$(if $(filter avc_top,$(1)),$(foreach corner,ss tt ff,$(HANDOFF_SLICE_VIEWS)/avc_slice_$(corner).lib))
handoff_sdc_raw = $(HANDOFF_SDC)/$(1)/check/$(2)_$(3)_$(4).txt
handoff_sdc_project_raws = $(foreach corner,$(HANDOFF_SDC_PICK_CORNERS),$(call handoff_sdc_raw,$(1),$(2),$(corner),project))

# One timing session, which leaves no raw report if it fails: level, mode,
# corner, kind (project or handoff), SDC, raw report
define handoff_sdc_session
	@mkdir -p $(dir $(6))
	@rm -f $(6)
	@echo "handoff-sdc-check: $(1) $(2) at $(3), $(4) constraints"
	@CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_KIND=$(4) CHECK_SDC=$(5) CHECK_OUT=$(6) \
		CHECK_NETLIST=$(call handoff_sdc_netlist,$(1)) CHECK_SPEF=$(call handoff_sdc_spef,$(1)) \
		CHECK_BLOCK_LEFS="$(call handoff_sdc_block_lefs,$(1))" CHECK_BLOCK_LIBS="$(call handoff_sdc_block_libs,$(1))" \
		$(HANDOFF_SDC_TIMER) -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl > $(basename $(6)).log 2>&1 || \
		{ tail -n 5 $(basename $(6)).log; echo "handoff-sdc-check: session failed, see $(basename $(6)).log"; }
endef

# Sessions of one level and mode: the project's constraints at every corner,
# the resolved copy from them, and the copy's own sessions
define handoff_sdc_rules
$(foreach corner,$(sort $(HANDOFF_SDC_PICK_CORNERS) $(HANDOFF_SDC_CHECK_CORNERS)),
$(call handoff_sdc_raw,$(1),$(2),$(corner),project): constraints/$(1)_$(2).sdc scripts/handoff_sdc_check.tcl \
		$(call handoff_sdc_inputs,$(1))
	$(call handoff_sdc_session,$(1),$(2),$(corner),project,constraints/$(1)_$(2).sdc,$(call handoff_sdc_raw,$(1),$(2),$(corner),project))
)

$(HANDOFF_SDC)/$(1)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc scripts/handoff_sdc.tcl $(call handoff_sdc_project_raws,$(1),$(2))
	@echo "handoff-sdc: $(1) $(2)"
	@HANDOFF_SDC_SOURCE=constraints/$(1)_$(2).sdc HANDOFF_SDC_OUT=$$@ \
		HANDOFF_PROJECT_RAWS="$(call handoff_sdc_project_raws,$(1),$(2))" \
		$(HANDOFF_SDC_TCL) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || \
		{ cat $$(basename $$@).log; rm -f $$@; exit 1; }
	@grep 'handoff-sdc: .* against' $$(basename $$@).log

$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),
$(call handoff_sdc_raw,$(1),$(2),$(corner),handoff): $(HANDOFF_SDC)/$(1)/$(1)_$(2).sdc scripts/handoff_sdc_check.tcl \
		$(call handoff_sdc_inputs,$(1))
	$(call handoff_sdc_session,$(1),$(2),$(corner),handoff,$(HANDOFF_SDC)/$(1)/$(1)_$(2).sdc,$(call handoff_sdc_raw,$(1),$(2),$(corner),handoff))
)
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(HANDOFF_SDC)/$(level)/$(level)_$(mode).sdc))
handoff_sdc_level_raws = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),\
	$(foreach kind,project handoff,$(call handoff_sdc_raw,$(1),$(mode),$(corner),$(kind)))))
handoff_sdc_pairs = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),\
	--pair $(mode) $(corner) $(call handoff_sdc_raw,$(1),$(mode),$(corner),project) \
	$(call handoff_sdc_raw,$(1),$(mode),$(corner),handoff)))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-selftest
handoff-sdc: $(HANDOFF_SLICE_BUILD)/views/avc_slice.spef $(TOP_VIEWS)/avc_top.spef
	@$(MAKE) -s --no-print-directory -j $(HANDOFF_SDC_JOBS) $(foreach level,$(HANDOFF_SDC_LEVELS),\
		$(foreach mode,$(HANDOFF_SDC_MODES),$(call handoff_sdc_project_raws,$(level),$(mode))))
	@$(MAKE) -s --no-print-directory $(HANDOFF_SDC_FILES)

# Sessions side by side at one thread each; every level is judged even when
# the other misses
handoff-sdc-check: handoff-sdc
	@$(MAKE) -s --no-print-directory -j $(HANDOFF_SDC_JOBS) \
		$(foreach level,$(HANDOFF_SDC_LEVELS),$(call handoff_sdc_level_raws,$(level)))
	@failed=0; \
	for level in $(HANDOFF_SDC_LEVELS); do \
		case $$level in \
		avc_slice) pairs="$(call handoff_sdc_pairs,avc_slice)"; listed="$(HANDOFF_SDC_LISTED_avc_slice)" ;; \
		avc_top) pairs="$(call handoff_sdc_pairs,avc_top)"; listed="$(HANDOFF_SDC_LISTED_avc_top)" ;; \
		esac; \
		eval python3 scripts/handoff_sdc_check.py --level $$level $$pairs --tolerance $(HANDOFF_SDC_TOLERANCE) \
			$$listed --report $(HANDOFF_SDC)/$$level/sdc_check.txt || failed=1; \
	done; \
	test $$failed -eq 0

# The check must fail on damaged copies of the slice's functional SDC and on
# raw reports that a crash or a bad number leaves
HANDOFF_SDC_CASES := $(HANDOFF_SDC)/selftest
HANDOFF_SDC_SELF_PROJECT := $(call handoff_sdc_raw,avc_slice,func,SS,project)
HANDOFF_SDC_SELF_HANDOFF := $(call handoff_sdc_raw,avc_slice,func,SS,handoff)

# Run the check on one bad case, which must end in exit status 1 or 2 with a
# report line that matches the pattern: case, raw report, status, pattern
define handoff_sdc_expect_failure
	@echo "handoff-sdc-selftest: $(1), which must fail"
	@python3 scripts/handoff_sdc_check.py --level avc_slice --pair func SS $(HANDOFF_SDC_SELF_PROJECT) $(2) \
		--tolerance $(HANDOFF_SDC_TOLERANCE) --report $(HANDOFF_SDC_CASES)/$(1).rpt > $(HANDOFF_SDC_CASES)/$(1).out 2>&1; \
	status=$$?; \
	if [ $$status -ne $(3) ]; then cat $(HANDOFF_SDC_CASES)/$(1).out; \
		echo "handoff-sdc-selftest: $(1) ended with status $$status, not $(3)"; exit 1; fi
	@grep -E -m 3 '$(4)' $(HANDOFF_SDC_CASES)/$(1).rpt || \
		{ echo "handoff-sdc-selftest: $(1) failed, but not with $(4)"; exit 1; }
	@echo "handoff-sdc-selftest: $(1) rejected"
endef

handoff-sdc-selftest: $(HANDOFF_SDC_SELF_PROJECT) $(HANDOFF_SDC_SELF_HANDOFF) $(HANDOFF_SDC)/avc_slice/avc_slice_func.sdc
	@mkdir -p $(HANDOFF_SDC_CASES)
	@sed '/^set_input_delay .*-max 500 \[get_ports {in_valid\[\*\] in_req\[\*\]}\]/s/ -max 500 / -max 520 /' \
		$(HANDOFF_SDC)/avc_slice/avc_slice_func.sdc > $(HANDOFF_SDC_CASES)/bad_input_delay.sdc
	@sed '/^set_clock_uncertainty -setup /d' $(HANDOFF_SDC)/avc_slice/avc_slice_func.sdc > $(HANDOFF_SDC_CASES)/bad_uncertainty.sdc
	@for case in input_delay uncertainty; do \
		if cmp -s $(HANDOFF_SDC)/avc_slice/avc_slice_func.sdc $(HANDOFF_SDC_CASES)/bad_$$case.sdc; then \
			echo "handoff-sdc-selftest: the $$case damage changed nothing"; exit 1; fi; \
		diff $(HANDOFF_SDC)/avc_slice/avc_slice_func.sdc $(HANDOFF_SDC_CASES)/bad_$$case.sdc | sed 's/^/    /'; \
	done
	$(call handoff_sdc_session,avc_slice,func,SS,handoff,$(HANDOFF_SDC_CASES)/bad_input_delay.sdc,$(HANDOFF_SDC_CASES)/input_delay.txt)
	$(call handoff_sdc_session,avc_slice,func,SS,handoff,$(HANDOFF_SDC_CASES)/bad_uncertainty.sdc,$(HANDOFF_SDC_CASES)/uncertainty.txt)
	@sed '$$d' $(HANDOFF_SDC_SELF_HANDOFF) > $(HANDOFF_SDC_CASES)/crashed.txt
	@sed '0,/^port\tsetup\t/s/^\(port\tsetup\t[^\t]*\t\).*/\1-nan/' $(HANDOFF_SDC_SELF_HANDOFF) > $(HANDOFF_SDC_CASES)/bad_number.txt
	$(call handoff_sdc_expect_failure,input_delay,$(HANDOFF_SDC_CASES)/input_delay.txt,1,MISS  func SS port setup in_(valid|req))
	$(call handoff_sdc_expect_failure,uncertainty,$(HANDOFF_SDC_CASES)/uncertainty.txt,1,MISS  func SS worst setup)
	$(call handoff_sdc_expect_failure,crashed,$(HANDOFF_SDC_CASES)/crashed.txt,2,FAIL  .*no end line)
	$(call handoff_sdc_expect_failure,bad_number,$(HANDOFF_SDC_CASES)/bad_number.txt,2,FAIL  .*is not a time)
	@echo "handoff-sdc-selftest: PASS, every bad input rejected"

TARGETS += handoff-sdc handoff-sdc-check handoff-sdc-selftest
