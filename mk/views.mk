# (read after slice.mk, timing.mk and top.mk, whose variables name the inputs here)
# Hand-off views of both levels: GDS, LEF, Liberty at three corners, the routed
# netlist, SPEF and the SDC of each mode, with the pin plan, the slice port budgets
# and the flat timing, gathered in one folder per level and held to one another

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff

# The top's routed database, whose folder also takes the views, their logs and stamps.
# A later release points HANDOFF and HANDOFF_TOP_BUILD at its own folders.
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
TOP_VIEWS := $(HANDOFF_TOP_BUILD)/views
top_view_stamps = $(patsubst %,$(HANDOFF_TOP_BUILD)/stamps/%.sha256,$(1))

# The slice that the package holds and the top's views read: its build folder, views,
# clock report, and what makes its GDS and views. A later release with a slice of its own
# points these at that slice and leaves SLICE_LEF and the rest alone, because the stamps
# of the earlier tops that its top is built from read them.
HANDOFF_SLICE_BUILD ?= $(SLICE_BUILD)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_SLICE_LEF ?= $(SLICE_LEF)
HANDOFF_SLICE_LIB_SLOW ?= $(SLICE_LIB_SLOW)
HANDOFF_SLICE_LIB_FAST ?= $(SLICE_LIB_FAST)
HANDOFF_SLICE_CLOCK_REPORT ?= $(SLICE_CLOCK_REPORT)
HANDOFF_SLICE_TARGETS ?= slice-gds slice-views

# Slice parasitics; the slice's LEF and Liberty come from slice-views
$(SLICE_STAMPS)/parasitics.sum: $(SLICE_BUILD)/10_final.odb FORCE
	$(call slice_stamp,parasitics,flow/avc_slice/parasitics.tcl $(SLICE_COMMON) $(SLICE_BUILD)/10_final.odb)
$(SLICE_BUILD)/views/avc_slice.spef: $(SLICE_STAMPS)/parasitics.sum
	$(call slice_stage,parasitics)

# Run one view script on the top's routed database; a script that fails leaves no view.
# $(1): script, $(2): log, $(3): further settings
define top_view
	@mkdir -p $(HANDOFF_TOP_BUILD)/logs
	@echo "avc_top: $(subst _, ,$(patsubst 13_%,%,$(2)))"
	@TOP_BUILD=$(abspath $(HANDOFF_TOP_BUILD)) SLICE_LEF=$(abspath $(HANDOFF_SLICE_LEF)) \
		SLICE_LIB_SLOW=$(abspath $(HANDOFF_SLICE_LIB_SLOW)) SLICE_LIB_FAST=$(abspath $(HANDOFF_SLICE_LIB_FAST)) \
		SLICE_CLOCK_REPORT=$(abspath $(HANDOFF_SLICE_CLOCK_REPORT)) $(3) \
		THREADS=$(TOP_THREADS) $(call PNR_SCRIPT,$(TOP_THREADS)) $(TOP_FLOW)/$(1).tcl \
		> $(HANDOFF_TOP_BUILD)/logs/$(2).log 2>&1 || \
		{ tail -n 30 $(HANDOFF_TOP_BUILD)/logs/$(2).log; rm -f $@; exit 1; }
endef

# Top abstract, parasitics and a timing view of each corner in a session of its own
TOP_VIEW_INPUTS := $(TOP_SETTINGS) $(HANDOFF_TOP_BUILD)/final/avc_top.odb $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIB_SLOW)

$(TOP_VIEWS)/avc_top.lef: $(call top_view_stamps,$(TOP_FLOW)/abstract.tcl $(TOP_VIEW_INPUTS))
	$(call top_view,abstract,13_abstract)

$(TOP_VIEWS)/avc_top.spef: $(call top_view_stamps,$(TOP_FLOW)/parasitics.tcl $(TOP_VIEW_INPUTS))
	$(call top_view,parasitics,13_parasitics)

top_view_corner = SLICE_LIB_VIEW=$(abspath $(HANDOFF_SLICE_VIEWS)/avc_slice_$*.lib) VIEW_CORNER=$(shell echo $* | tr a-z A-Z)

# Keep the stamp of each slice view, or make deletes the TT one as an intermediate file and
# writes the top's TT view again on every run
.SECONDARY: $(call top_view_stamps,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/avc_slice_$(corner).lib))
$(TOP_VIEWS)/avc_top_%.lib: $(call top_view_stamps,$(TOP_FLOW)/timing_view.tcl $(TOP_VIEW_INPUTS) $(TOP_SDC) \
		$(HANDOFF_SLICE_VIEWS)/avc_slice_%.lib)
	$(call top_view,timing_view,13_timing_view_$*,$(top_view_corner))

# Constraints handed off: the resolved ones of make handoff-sdc (views_sdc.mk), which the
# check holds to source nothing, or with HANDOFF_SDC_DIR empty, those of constraints/
HANDOFF_SDC := $(HANDOFF)_sdc
HANDOFF_SDC_DIR ?= $(HANDOFF_SDC)
handoff_sdc = $(if $(HANDOFF_SDC_DIR),$(HANDOFF_SDC_DIR)/$(1)/$(1)_$(2).sdc,constraints/$(1)_$(2).sdc)

# Check of each level's folder; the top's budget table is held to the slice folder's
HANDOFF_CHECK_avc_slice := --clock clk --budgets --pins
HANDOFF_CHECK_avc_top := --clock clk --clock apb_pclk --block avc_slice=8 --budgets --slice-dir $(HANDOFF)/avc_slice \
	--pins --bumps --flat-timing
handoff_check = $(LAYOUT_PYTHON) scripts/check_handoff.py --level $(1) --dir $(2) $(HANDOFF_CHECK_$(1)) \
	$(if $(HANDOFF_SDC_DIR),--resolved-sdc)

# Gather one level's views under its own name. The copies keep their dates, so that a rule
# that reads them from here is redone only when a view has changed.
# $(1): level, $(2): folder of the GDS and netlist, $(3): folder of the views
define handoff_views
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	@cp -p $(2)/$(1).gds $(2)/$(1).v $(3)/$(1).lef $(3)/$(1).spef $(HANDOFF)/$(1)/
	@for corner in $(HANDOFF_CORNERS); do cp -p $(3)/$(1)_$$corner.lib $(HANDOFF)/$(1)/; done
	@cp -p $(call handoff_sdc,$(1),func) $(call handoff_sdc,$(1),shift) $(HANDOFF)/$(1)/
endef

# Write one table of the folder, logging the writer's own output. The check that follows fails
# on a table that is missing or shows a miss, so a writer's failure is only reported here.
HANDOFF_LOGS := $(HANDOFF)_logs
define handoff_table
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"
endef

# Check the folder, then list every file in its MANIFEST
define handoff_finish
	@$(call handoff_check,$(1),$(HANDOFF)/$(1)) --report $(HANDOFF)/$(1)/check.txt --write-manifest
endef

# Tables from the flat sessions of make slice-budgets, flat-timing and clock-skew, which
# stay as those runs left them. A session older than a netlist it read, or than a routed
# database handed off, stops the hand-off until that target is run again.
HANDOFF_FLAT := $(foreach session,func_SS func_FF shift_SS shift_FF,$(TIMING_BUILD)/flat/$(session).txt)
define handoff_sessions_newer
	@for session in $(1); do \
		for input in $(TIMING_SLICE_NETLIST) $(TIMING_TOP_NETLIST) $(2); do \
			[ $$session -nt $$input ] || \
				{ echo "handoff: $$session is missing or older than $$input, run make $(3) again"; exit 1; }; \
		done; \
	done
endef

.PHONY: handoff handoff-slice handoff-top handoff-selftest
handoff-slice: $(HANDOFF_SLICE_TARGETS) $(HANDOFF_SLICE_BUILD)/views/avc_slice.spef $(if $(HANDOFF_SDC_DIR),handoff-sdc)
	$(call handoff_sessions_newer,$(TIMING_BUILD)/budgets/func_SS.txt $(TIMING_BUILD)/budgets/func_FF.txt,\
		$(HANDOFF_SLICE_BUILD)/final/avc_slice.def $(HANDOFF_TOP_BUILD)/final/avc_top.def,slice-budgets)
	$(call handoff_views,avc_slice,$(HANDOFF_SLICE_BUILD)/final,$(HANDOFF_SLICE_BUILD)/views)
	$(call handoff_table,slice_budgets,python3 scripts/slice_budgets.py \
		--setup-session $(TIMING_BUILD)/budgets/func_SS.txt --hold-session $(TIMING_BUILD)/budgets/func_FF.txt \
		--slice-sdc constraints/avc_slice_func.sdc --top-sdc constraints/avc_top_func.sdc --top-def $(TIMING_TOP_DEF) \
		--data "$(TIMING_LABEL)" --report $(HANDOFF_LOGS)/slice_budgets.rpt --table $(HANDOFF)/avc_slice/avc_slice_budgets)
	$(call handoff_table,avc_slice_pins,python3 scripts/pin_plan.py --def $(HANDOFF_SLICE_BUILD)/final/avc_slice.def \
		--level avc_slice --output $(HANDOFF)/avc_slice/avc_slice_pins.csv)
	$(call handoff_finish,avc_slice)

handoff-top: handoff-slice $(HANDOFF_TOP_BUILD)/final/avc_top.gds $(TOP_VIEWS)/avc_top.lef $(TOP_VIEWS)/avc_top.spef \
		$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/avc_top_$(corner).lib)
	$(call handoff_sessions_newer,$(HANDOFF_FLAT),$(HANDOFF_TOP_BUILD)/final/avc_top.def,flat-timing)
	$(call handoff_sessions_newer,$(TIMING_BUILD)/skew/func_SS.txt $(TIMING_BUILD)/skew/func_FF.txt,\
		$(HANDOFF_TOP_BUILD)/final/avc_top.def,clock-skew)
	$(call handoff_views,avc_top,$(HANDOFF_TOP_BUILD)/final,$(TOP_VIEWS))
	@cp $(HANDOFF)/avc_slice/avc_slice_budgets.csv $(HANDOFF)/avc_slice/avc_slice_budgets.txt $(HANDOFF)/avc_top/
	$(call handoff_table,avc_top_pins,python3 scripts/pin_plan.py --def $(HANDOFF_TOP_BUILD)/final/avc_top.def \
		--level avc_top --output $(HANDOFF)/avc_top/avc_top_pins.csv \
		--bumps $(TOP_FLOW)/bumps.toml --bump-output $(HANDOFF)/avc_top/avc_top_bumps.csv)
	$(call handoff_table,flat_timing,python3 scripts/flat_timing.py $(addprefix --session ,$(HANDOFF_FLAT)) \
		--data "$(TIMING_LABEL)" --report $(HANDOFF_LOGS)/flat_timing.rpt --table $(HANDOFF)/avc_top/avc_top_flat_timing)
	$(call handoff_table,clock_skew,python3 scripts/clock_skew.py --session $(TIMING_BUILD)/skew/func_SS.txt \
		--session $(TIMING_BUILD)/skew/func_FF.txt --data "$(TIMING_LABEL)" --report $(HANDOFF_LOGS)/clock_skew.rpt \
		--table $(HANDOFF)/avc_top/avc_top_clock_skew.txt)
	$(call handoff_finish,avc_top)

handoff: handoff-slice handoff-top

# Damaged copies of both folders, each with the miss that the check must give on it. The
# copies are hard links, so a damage must replace a file (sed -i, rm, a new file) and never
# write into one.
handoff_case_level.lef_pin := avc_slice
handoff_case_damage.lef_pin := sed -i '/^  PIN fill_error$$/,/^  END fill_error$$/d' avc_slice.lef
handoff_case_miss.lef_pin := LEF signal pins: 1 port bits missing (fill_error)

handoff_case_level.lib_cell := avc_slice
handoff_case_damage.lib_cell := sed -i 's/cell ("avc_slice")/cell ("avc_slice_x")/' avc_slice_tt.lib
handoff_case_miss.lib_cell := avc_slice_tt.lib: no cell avc_slice

handoff_case_level.spef_design := avc_slice
handoff_case_damage.spef_design := sed -i 's/^\*DESIGN .*/*DESIGN "avc_other"/' avc_slice.spef
handoff_case_miss.spef_design := SPEF: design avc_other, not avc_slice

handoff_case_level.gds_cell := avc_slice
handoff_case_damage.gds_cell := $(LAYOUT_PYTHON) -c "import os, klayout.db as k; l = k.Layout(); \
	l.read('avc_slice.gds'); os.remove('avc_slice.gds'); l.cell('avc_slice').name = 'avc_renamed'; \
	l.write('avc_slice.gds')"
handoff_case_miss.gds_cell := avc_slice.gds: no cell avc_slice

handoff_case_level.sdc_clock := avc_slice
handoff_case_damage.sdc_clock := sed -i 's/^create_clock.*//' avc_slice_shift.sdc
handoff_case_miss.sdc_clock := SDC shift: no create_clock on clk

handoff_case_level.netlist_missing := avc_slice
handoff_case_damage.netlist_missing := rm avc_slice.v
handoff_case_miss.netlist_missing := avc_slice.v: missing

handoff_case_level.budget_row := avc_slice
handoff_case_damage.budget_row := sed -i '/^fill_error,/d' avc_slice_budgets.csv
handoff_case_miss.budget_row := budget table against the slice netlist: 1 port bits missing (fill_error)

handoff_case_level.budget_negative := avc_slice
handoff_case_damage.budget_negative := sed -i 's/^\(fill_error\(,[^,]*\)\{5\}\),[^,]*/\1,-3.0/' avc_slice_budgets.csv
handoff_case_miss.budget_negative := budget table: 1 negative slack cells, worst -3.0 ps at fill_error

handoff_case_level.budget_text := avc_slice
handoff_case_damage.budget_text := sed -i '/^fill_error /d' avc_slice_budgets.txt
handoff_case_miss.budget_text := budget text table: 1 ports missing or not as in the CSV (fill_error)

handoff_case_level.pin_row := avc_slice
handoff_case_damage.pin_row := sed -i '/^fill_error,/d' avc_slice_pins.csv
handoff_case_miss.pin_row := pin plan against the netlist: 1 port bits missing (fill_error)

handoff_case_level.manifest_stray := avc_slice
handoff_case_damage.manifest_stray := echo stray > notes.txt
handoff_case_miss.manifest_stray := MANIFEST: 1 faults (notes.txt not listed)

handoff_case_level.top_pin_layer := avc_top
handoff_case_damage.top_pin_layer := sed -i 's/^clk,input,W,M4,/clk,input,W,M10,/' avc_top_pins.csv
handoff_case_miss.top_pin_layer := pin plan: layers M10 are not in the LEF

handoff_case_level.top_bump_outside := avc_top
handoff_case_damage.top_bump_outside := sed -i 's/^VDD_0,VDD,M9,[^,]*,/VDD_0,VDD,M9,400.000,/' avc_top_bumps.csv
handoff_case_miss.top_bump_outside := bump table: 1 faulty pads (VDD_0 outside the outline)

handoff_case_level.top_budget_copy := avc_top
handoff_case_damage.top_budget_copy := sed -i 's/^\(fill_error\(,[^,]*\)\{5\}\),[^,]*/\1,1.0/' avc_slice_budgets.csv
handoff_case_miss.top_budget_copy := budget table: avc_slice_budgets.csv differs from the copy in

handoff_case_level.top_flat_class := avc_top
handoff_case_damage.top_flat_class := sed -i '/^func \+hold \+FF \+pass_middle /d' avc_top_flat_timing.txt
handoff_case_miss.top_flat_class := flat timing: 1 classes without a path (func hold pass_middle)

handoff_case_level.top_flat_unparsed := avc_top
handoff_case_damage.top_flat_unparsed := sed -i 's/^\(func \+setup \+SS \+spine \+\)[0-9.]*/\1fast/' avc_top_flat_timing.txt
handoff_case_miss.top_flat_unparsed := avc_top_flat_timing.txt: unparsed line: func   setup  SS     spine

handoff_case_level.top_flat_latency := avc_top
handoff_case_damage.top_flat_latency := sed -i 's/^\(shift \+SS .*\)  2$$/\1  not 2/' avc_top_flat_timing.txt
handoff_case_miss.top_flat_latency := flat timing: pass-through in shift at SS

handoff_case_level.top_flat_paths := avc_top
handoff_case_damage.top_flat_paths := sed -i \
	'/^==== shift, FF, spine, hold$$/,/^==== shift, FF, top_inputs, hold$$/{/top_inputs/!d}' avc_top_flat_timing_paths.txt
handoff_case_miss.top_flat_paths := flat timing paths: 1 classes without a full path of the table's slack \
	(shift hold spine)

handoff_case_level.top_skew := avc_top
handoff_case_damage.top_skew := sed -i 's/^\(func \+SS \+clk \+\)[0-9.]*/\1150.0/' avc_top_clock_skew.txt
handoff_case_miss.top_skew := clock skew: clk at SS: 150.0 against 100.0 ps

handoff_case_level.top_manifest_size := avc_top
handoff_case_damage.top_manifest_size := sed -i 's/^\([0-9a-f]* *\)[0-9]*\(  avc_top_pins.csv\)$$/\11\2/' MANIFEST.txt
handoff_case_miss.top_manifest_size := MANIFEST: 1 faults (avc_top_pins.csv not of its listed size and hash)

# Damage one copy and see the check fail on it with the case's own miss. A case that passes,
# or fails with another miss, is listed, and the self-test fails at the end.
HANDOFF_BAD := $(HANDOFF)_selftest
define handoff_bad_copy
	@rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)
	@cp -l $(HANDOFF)/$(handoff_case_level.$(1))/* $(HANDOFF_BAD)/$(1)/
	@cd $(HANDOFF_BAD)/$(1) && $(handoff_case_damage.$(1))
	@if $(call handoff_check,$(handoff_case_level.$(1)),$(HANDOFF_BAD)/$(1)) > $(HANDOFF_BAD)/$(1).txt 2>&1; then \
		echo "handoff-selftest: $(1) passed the check, and should fail"; echo $(1) >> $(HANDOFF_BAD)/failed; \
	elif grep 'miss: ' $(HANDOFF_BAD)/$(1).txt | grep -F -q -e "$(handoff_case_miss.$(1))"; then \
		echo "handoff-selftest: $(1) fails as it should:" \
			"$$(grep 'miss: ' $(HANDOFF_BAD)/$(1).txt | grep -F -m1 -e "$(handoff_case_miss.$(1))" | sed 's/^ *//')"; \
	else \
		echo "handoff-selftest: $(1) failed, but not with: $(handoff_case_miss.$(1))"; echo $(1) >> $(HANDOFF_BAD)/failed; \
	fi
endef

handoff-selftest: handoff
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	$(call handoff_bad_copy,lef_pin)
	$(call handoff_bad_copy,lib_cell)
	$(call handoff_bad_copy,spef_design)
	$(call handoff_bad_copy,gds_cell)
	$(call handoff_bad_copy,sdc_clock)
	$(call handoff_bad_copy,netlist_missing)
	$(call handoff_bad_copy,budget_row)
	$(call handoff_bad_copy,budget_negative)
	$(call handoff_bad_copy,budget_text)
	$(call handoff_bad_copy,pin_row)
	$(call handoff_bad_copy,manifest_stray)
	$(call handoff_bad_copy,top_pin_layer)
	$(call handoff_bad_copy,top_bump_outside)
	$(call handoff_bad_copy,top_budget_copy)
	$(call handoff_bad_copy,top_flat_class)
	$(call handoff_bad_copy,top_flat_unparsed)
	$(call handoff_bad_copy,top_flat_latency)
	$(call handoff_bad_copy,top_flat_paths)
	$(call handoff_bad_copy,top_skew)
	$(call handoff_bad_copy,top_manifest_size)
	@if [ -f $(HANDOFF_BAD)/failed ]; then \
		echo "handoff-selftest: FAIL, $$(tr '\n' ' ' < $(HANDOFF_BAD)/failed)"; exit 1; fi
	@echo "handoff-selftest: PASS"

TARGETS += handoff handoff-slice handoff-top handoff-selftest
