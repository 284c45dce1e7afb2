# (read after slice.mk and top.mk, whose variables name the inputs here)
# Hand-off views of both levels: GDS, LEF, Liberty at three corners, the routed
# netlist, SPEF and the SDC of each mode, gathered in one folder per level and
# held to one another

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
TOP_VIEWS := $(TOP_BUILD)/views

# Slice parasitics; the slice's LEF and Liberty come from slice-views
$(SLICE_STAMPS)/parasitics.sum: $(SLICE_BUILD)/10_final.odb FORCE
	$(call slice_stamp,parasitics,flow/avc_slice/parasitics.tcl $(SLICE_COMMON) $(SLICE_BUILD)/10_final.odb)
$(SLICE_BUILD)/views/avc_slice.spef: $(SLICE_STAMPS)/parasitics.sum
	$(call slice_stage,parasitics)

# Top abstract, parasitics and a timing view of each corner in a session of its own
TOP_VIEW_INPUTS := $(TOP_SETTINGS) $(TOP_BUILD)/final/avc_top.odb $(SLICE_LEF) $(SLICE_LIB_SLOW)

$(TOP_VIEWS)/avc_top.lef: $(call top_stamps,$(TOP_FLOW)/abstract.tcl $(TOP_VIEW_INPUTS))
	$(call top_stage,abstract,13_abstract)

$(TOP_VIEWS)/avc_top.spef: $(call top_stamps,$(TOP_FLOW)/parasitics.tcl $(TOP_VIEW_INPUTS))
	$(call top_stage,parasitics,13_parasitics)

$(TOP_VIEWS)/avc_top_%.lib: $(call top_stamps,$(TOP_FLOW)/timing_view.tcl $(TOP_VIEW_INPUTS) $(TOP_SDC) \
		$(SLICE_VIEWS)/avc_slice_%.lib)
	@mkdir -p $(TOP_BUILD)/logs
	@echo "avc_top: timing view $*"
	@TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_LEF=$(abspath $(SLICE_LEF)) \
		SLICE_LIB_SLOW=$(abspath $(SLICE_LIB_SLOW)) SLICE_LIB_FAST=$(abspath $(SLICE_LIB_FAST)) \
		SLICE_LIB_VIEW=$(abspath $(SLICE_VIEWS)/avc_slice_$*.lib) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) \
		THREADS=$(TOP_THREADS) $(call PNR_SCRIPT,$(TOP_THREADS)) $(TOP_FLOW)/timing_view.tcl \
		> $(TOP_BUILD)/logs/13_timing_view_$*.log 2>&1 || \
		{ tail -n 30 $(TOP_BUILD)/logs/13_timing_view_$*.log; rm -f $@; exit 1; }

# Gather one level's views under its own name, then check them against one another
# $(1): level, $(2): folder of the GDS and netlist, $(3): folder of the views,
# $(4): clocks, $(5): merged blocks
define handoff_level
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	@cp $(2)/$(1).gds $(2)/$(1).v $(3)/$(1).lef $(3)/$(1).spef $(HANDOFF)/$(1)/
	@for corner in $(HANDOFF_CORNERS); do cp $(3)/$(1)_$$corner.lib $(HANDOFF)/$(1)/; done
	@for mode in func shift; do cp constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/; done
	@$(LAYOUT_PYTHON) scripts/check_handoff.py --level $(1) --dir $(HANDOFF)/$(1) \
		$(addprefix --clock ,$(4)) $(addprefix --block ,$(5)) --report $(HANDOFF)/$(1)/check.txt
endef

.PHONY: handoff handoff-slice handoff-top handoff-selftest
handoff-slice: slice-gds slice-views $(SLICE_BUILD)/views/avc_slice.spef
	$(call handoff_level,avc_slice,$(SLICE_BUILD)/final,$(SLICE_BUILD)/views,clk,)

handoff-top: top-gds $(TOP_VIEWS)/avc_top.lef $(TOP_VIEWS)/avc_top.spef \
		$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/avc_top_$(corner).lib)
	$(call handoff_level,avc_top,$(TOP_BUILD)/final,$(TOP_VIEWS),clk apb_pclk,avc_slice=8)

handoff: handoff-slice handoff-top

# The check fails on each damaged copy of the slice's views
HANDOFF_BAD := $(BUILD)/handoff_selftest
handoff-selftest: handoff-slice
	@rm -rf $(HANDOFF_BAD)
	@for case in lef_pin lib_cell spef_design gds_cell sdc_clock netlist_missing; do \
		mkdir -p $(HANDOFF_BAD)/$$case; cp $(HANDOFF)/avc_slice/avc_slice* $(HANDOFF_BAD)/$$case/; done
	@sed -i '/^  PIN fill_error$$/,/^  END fill_error$$/d' $(HANDOFF_BAD)/lef_pin/avc_slice.lef
	@sed -i 's/cell ("avc_slice")/cell ("avc_slice_x")/' $(HANDOFF_BAD)/lib_cell/avc_slice_tt.lib
	@sed -i 's/^\*DESIGN .*/*DESIGN "avc_other"/' $(HANDOFF_BAD)/spef_design/avc_slice.spef
	@$(LAYOUT_PYTHON) -c "import klayout.db as k; l = k.Layout(); l.read('$(HANDOFF_BAD)/gds_cell/avc_slice.gds'); \
		l.cell('avc_slice').name = 'avc_renamed'; l.write('$(HANDOFF_BAD)/gds_cell/avc_slice.gds')"
	@sed -i 's/^create_clock.*//' $(HANDOFF_BAD)/sdc_clock/avc_slice_shift.sdc
	@rm $(HANDOFF_BAD)/netlist_missing/avc_slice.v
	@failed=0; for case in lef_pin lib_cell spef_design gds_cell sdc_clock netlist_missing; do \
		if $(LAYOUT_PYTHON) scripts/check_handoff.py --level avc_slice --dir $(HANDOFF_BAD)/$$case --clock clk \
			> $(HANDOFF_BAD)/$$case.txt 2>&1; then \
			echo "handoff-selftest: $$case passed the check, and should fail"; failed=1; \
		else echo "handoff-selftest: $$case fails as it should: $$(grep -m1 'miss:' $(HANDOFF_BAD)/$$case.txt)"; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "handoff-selftest: FAIL"; exit 1; fi; echo "handoff-selftest: PASS"

TARGETS += handoff handoff-slice handoff-top handoff-selftest
