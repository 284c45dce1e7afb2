# avc_top: synthesis, floorplan and placement

TOP_BUILD := $(BUILD)/avc_top
TOP_FLOW := flow/avc_top
TOP_THREADS := 4
TOP_SDC := constraints/avc_top_func.sdc
TOP_RTL := rtl/avc_pkg.sv $(filter-out rtl/avc_pkg.sv rtl/avc_slice_%.sv rtl/avc_sram.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl flow/common/platform.tcl flow/common/stage.tcl tools/pnr_hooks.tcl

# Slice abstract and timing view
SLICE_VIEWS ?= $(BUILD)/avc_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/avc_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/avc_slice_ss.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/avc_slice_ff.lib
SLICE_GDS ?= $(BUILD)/avc_slice/final/avc_slice.gds
SLICE_CLOCK_REPORT ?= $(BUILD)/avc_slice/reports/final_clock.rpt

# The slice's views, report and GDS are read, never made here: make must not delete them as
# intermediate files when a stamp is remade
.SECONDARY: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(SLICE_CLOCK_REPORT) $(SLICE_GDS)

# Stamps change only with the content of their file, so that a stage is redone only when
# an input reads differently, not when it was merely written again.
top_stamps = $(patsubst %,$(TOP_BUILD)/stamps/%.sha256,$(1))

$(TOP_BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:

# Run one layout stage; its log stays in logs/, and a stage that fails shows its end and
# leaves no database behind
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "avc_top: $(1)"
	@TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_LEF=$(abspath $(SLICE_LEF)) \
		SLICE_LIB_SLOW=$(abspath $(SLICE_LIB_SLOW)) SLICE_LIB_FAST=$(abspath $(SLICE_LIB_FAST)) \
		SLICE_CLOCK_REPORT=$(abspath $(SLICE_CLOCK_REPORT)) \
		THREADS=$(TOP_THREADS) \
		$(call PNR_SCRIPT,$(TOP_THREADS)) $(TOP_FLOW)/$(1).tcl \
		> $(TOP_BUILD)/logs/$(2).log 2>&1 || \
		{ tail -n 30 $(TOP_BUILD)/logs/$(2).log; rm -f $(TOP_BUILD)/$(2).odb $(TOP_BUILD)/$(2).def; exit 1; }
endef

# Synthesis, the slices as black boxes timed by their view
$(TOP_BUILD)/synth/avc_top.v: $(call top_stamps,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/common/platform.tcl $(SLICE_LIB_SLOW))
	@mkdir -p $(TOP_BUILD)/logs
	@echo "avc_top: synthesis"
	@$(SYNTH) tools/synth.tcl top=avc_top out=$(TOP_BUILD)/synth sdc=$(TOP_SDC) \
		"rtl=$(TOP_RTL)" blackbox=avc_slice lib=$(SLICE_LIB_SLOW) \
		"resets=rst_n apb_presetn" threads=$(TOP_THREADS) \
		> $(TOP_BUILD)/logs/0_synth.log 2>&1 || \
		{ tail -n 30 $(TOP_BUILD)/logs/0_synth.log; rm -f $(TOP_BUILD)/synth/avc_top.v; exit 1; }

# Layout stages, each from the database of the one before
$(TOP_BUILD)/1_floorplan.odb: $(call top_stamps,$(TOP_FLOW)/floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC) \
		$(TOP_BUILD)/synth/avc_top.v $(SLICE_LEF) $(SLICE_LIB_SLOW))
	$(call top_stage,floorplan,1_floorplan)

$(TOP_BUILD)/2_scan_swap.odb: $(call top_stamps,$(TOP_FLOW)/scan_swap.tcl $(TOP_SETTINGS) $(TOP_BUILD)/1_floorplan.odb)
	$(call top_stage,scan_swap,2_scan_swap)

$(TOP_BUILD)/3_pass_rows.odb: $(call top_stamps,$(TOP_FLOW)/pass_rows.tcl $(TOP_SETTINGS) $(TOP_BUILD)/2_scan_swap.odb)
	$(call top_stage,pass_rows,3_pass_rows)

$(TOP_BUILD)/4_pdn.odb $(TOP_BUILD)/bumps.toml &: $(call top_stamps,$(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS) $(TOP_BUILD)/3_pass_rows.odb)
	$(call top_stage,pdn,4_pdn)

$(TOP_BUILD)/5_pins.odb: $(call top_stamps,$(TOP_FLOW)/pins.tcl $(TOP_SETTINGS) $(TOP_BUILD)/4_pdn.odb)
	$(call top_stage,pins,5_pins)

$(TOP_BUILD)/6_global_place.odb: $(call top_stamps,$(TOP_FLOW)/global_place.tcl $(TOP_SETTINGS) $(TOP_BUILD)/5_pins.odb)
	$(call top_stage,global_place,6_global_place)

$(TOP_BUILD)/7_place.odb $(TOP_BUILD)/7_place.def &: $(call top_stamps,$(TOP_FLOW)/place.tcl $(TOP_SETTINGS) $(TOP_BUILD)/6_global_place.odb)
	$(call top_stage,place,7_place)

# Clock tree, routing and the final database, timed at the slow and the fast corner
TOP_LATE := $(TOP_SETTINGS) $(TOP_FLOW)/reports.tcl $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
	$(SLICE_CLOCK_REPORT)

$(TOP_BUILD)/8_cts.odb: $(call top_stamps,$(TOP_FLOW)/cts.tcl $(TOP_LATE) $(TOP_BUILD)/7_place.odb)
	$(call top_stage,cts,8_cts)

$(TOP_BUILD)/9_global_route.odb $(TOP_BUILD)/9_global_route.guide &: $(call top_stamps,$(TOP_FLOW)/global_route.tcl $(TOP_LATE) $(TOP_BUILD)/8_cts.odb)
	$(call top_stage,global_route,9_global_route)

$(TOP_BUILD)/10_detail_route.odb: $(call top_stamps,$(TOP_FLOW)/detail_route.tcl $(TOP_LATE) $(TOP_BUILD)/9_global_route.odb)
	$(call top_stage,detail_route,10_detail_route)

TOP_FINAL := $(TOP_BUILD)/final/avc_top.odb $(TOP_BUILD)/final/avc_top.def $(TOP_BUILD)/final/avc_top.v
$(TOP_FINAL) &: $(call top_stamps,$(TOP_FLOW)/final.tcl $(TOP_LATE) $(TOP_BUILD)/10_detail_route.odb)
	$(call top_stage,final,11_final)

# GDS of the routed top with the slices' own layouts; a slice without its GDS stops it
TOP_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PLATFORM)/lef/fakeram_256x128.lef
TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_VIEWER ?= openroad

$(TOP_BUILD)/final/avc_top.gds: $(call top_stamps,scripts/stream_gds.py $(TOP_BUILD)/final/avc_top.def \
		$(SLICE_LEF) $(wildcard $(SLICE_GDS)))
	@echo "avc_top: GDS with the slices merged"
	@$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(TOP_BUILD)/final/avc_top.def --top avc_top \
		--lyt $(TOP_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS) $(SLICE_LEF)) \
		$(addprefix --gds ,$(TOP_CELL_GDS)) --block avc_slice=$(SLICE_GDS) \
		--allow-empty fakeram_256x128 --out $@ > $(TOP_BUILD)/logs/12_gds.log 2>&1 || \
		{ cat $(TOP_BUILD)/logs/12_gds.log; exit 1; }

# Pictures of the placed and the routed top, drawn without the supply wires
top_image = IMAGE_LEFS="$(abspath $(TOP_LEFS) $(SLICE_LEF))" IMAGE_DEF=$(1) IMAGE_PNG=$(2) \
	IMAGE_WIDTH=480 IMAGE_MAX_BYTES=300000 QT_QPA_PLATFORM=offscreen \
	$(LAYOUT_VIEWER) -threads $(TOP_THREADS) -no_splash -exit scripts/layout_image.tcl

doc/images/avc_top_placed.png: $(call top_stamps,scripts/layout_image.tcl $(TOP_BUILD)/7_place.def)
	@mkdir -p $(@D)
	$(call top_image,$(TOP_BUILD)/7_place.def,$@)

doc/images/avc_top_routed.png: $(call top_stamps,scripts/layout_image.tcl $(TOP_BUILD)/final/avc_top.def)
	@mkdir -p $(@D)
	$(call top_image,$(TOP_BUILD)/final/avc_top.def,$@)

# Floorplan check of the placed top
$(TOP_BUILD)/reports/floorplan_check.txt: $(call top_stamps,scripts/check_floorplan_top.py $(TOP_BUILD)/7_place.def \
		$(SLICE_LEF) $(TOP_FLOW)/settings.tcl)
	python3 scripts/check_floorplan_top.py --def $(TOP_BUILD)/7_place.def --slice-lef $(SLICE_LEF) \
		--settings $(TOP_FLOW)/settings.tcl --report $@.part
	mv $@.part $@

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-cts top-global-route top-route top-final \
	top-gds top-images
top-synth: $(TOP_BUILD)/synth/avc_top.v
top-floorplan: $(TOP_BUILD)/5_pins.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/7_place.odb
top-check: $(TOP_BUILD)/reports/floorplan_check.txt
top-cts: $(TOP_BUILD)/8_cts.odb
top-global-route: $(TOP_BUILD)/9_global_route.odb
top-route: $(TOP_BUILD)/10_detail_route.odb
top-final: $(TOP_FINAL)
top-gds: $(TOP_BUILD)/final/avc_top.gds
top-images: doc/images/avc_top_placed.png doc/images/avc_top_routed.png

TARGETS += top-synth top-floorplan top-pdn top-place top-check top-cts top-global-route top-route top-final \
	top-gds top-images

# The floorplan check must fail on each bad input
.PHONY: top-check-bad
top-check-bad:
	@for case in top_floorplan_bad top_floorplan_truncated; do \
		echo "avc_top: floorplan check on tests/cases/$$case.def, which must fail"; \
		if python3 scripts/check_floorplan_top.py --def tests/cases/$$case.def \
			--slice-lef tests/cases/top_slice_outline.lef --settings $(TOP_FLOW)/settings.tcl; then \
			echo "avc_top: the check passed a bad floorplan"; exit 1; fi; \
	done
	@echo "avc_top: the check failed both bad floorplans"

TARGETS += top-check-bad

# Committed copy of the bump feed points, which the sign-off configuration includes as
# power.sources; refresh it after a change of the outline or the bump plan
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/bumps.toml
	@cmp -s $< $(TOP_FLOW)/bumps.toml || { cp $< $(TOP_FLOW)/bumps.toml; echo "avc_top: $(TOP_FLOW)/bumps.toml updated"; }

TARGETS += top-bumps
