# Slice build, from synthesis to placement and views

SLICE_BUILD ?= $(BUILD)/avc_slice
SLICE_THREADS ?= 4
SLICE_PARAMETERS ?=
SLICE_RTL ?= rtl/avc_pkg.sv $(sort $(wildcard rtl/avc_slice*.sv)) \
	rtl/avc_sram.sv rtl/avc_clock_gate.sv rtl/avc_sync.sv
SLICE_SDC := constraints/avc_slice_func.sdc constraints/avc_slice_shift.sdc
SLICE_COMMON := flow/common/platform.tcl flow/common/stage.tcl tools/pnr_hooks.tcl flow/avc_slice/settings.tcl
SLICE_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(SLICE_PLATFORM)/lef/fakeram_256x128.lef
SLICE_VIEW_CORNERS := ss tt ff

SLICE_ABS := $(abspath $(SLICE_BUILD))
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_NETLIST := $(SLICE_BUILD)/synth/avc_slice.v
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_RUN = SLICE_BUILD=$(SLICE_ABS) $(call PNR_SCRIPT,$(SLICE_THREADS))

# Write a checksum of a command line and of the files it reads, and touch the
# stamp only when that changes, so that a stage runs again only when the
# content of its inputs changed and not merely their dates
define slice_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one layout stage with its log
define slice_stage
	@mkdir -p $(SLICE_LOGS)
	@echo "slice: $(1)"
	@$(SLICE_RUN) flow/avc_slice/$(1).tcl > $(SLICE_LOGS)/$(1).log 2>&1 || \
		{ tail -n 30 $(SLICE_LOGS)/$(1).log; echo "slice: $(1) failed, see $(SLICE_LOGS)/$(1).log"; exit 1; }
endef

.PHONY: FORCE
FORCE:

# Stamps made by pattern rules stay between runs
.PRECIOUS: $(SLICE_STAMPS)/check_%.sum $(SLICE_STAMPS)/timing_view_%.sum

# Synthesis
SLICE_SYNTH_WORDS = top=avc_slice out=$(SLICE_BUILD)/synth sdc=constraints/avc_slice_func.sdc \
	"rtl=$(SLICE_RTL)" "parameters=$(SLICE_PARAMETERS)" threads=$(SLICE_THREADS)

$(SLICE_STAMPS)/synth.sum: FORCE
	$(call slice_stamp,$(SYNTH) $(SLICE_SYNTH_WORDS),tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC) flow/common/platform.tcl)

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth.sum
	@mkdir -p $(SLICE_LOGS)
	@echo "slice: synthesis"
	@$(SYNTH) tools/synth.tcl $(SLICE_SYNTH_WORDS) > $(SLICE_LOGS)/synth.log 2>&1 || \
		{ tail -n 30 $(SLICE_LOGS)/synth.log; echo "slice: synthesis failed, see $(SLICE_LOGS)/synth.log"; exit 1; }
	@cat $(SLICE_BUILD)/synth/results.rpt

# Layout stages, each from the database of the one before
$(SLICE_STAMPS)/floorplan.sum: $(SLICE_NETLIST) FORCE
	$(call slice_stamp,floorplan,flow/avc_slice/floorplan.tcl $(SLICE_COMMON) $(SLICE_NETLIST))
$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_STAMPS)/floorplan.sum
	$(call slice_stage,floorplan)

$(SLICE_STAMPS)/pdn.sum: $(SLICE_BUILD)/1_floorplan.odb FORCE
	$(call slice_stamp,pdn,flow/avc_slice/pdn.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_floorplan.odb)
$(SLICE_BUILD)/2_pdn.odb: $(SLICE_STAMPS)/pdn.sum
	$(call slice_stage,pdn)

$(SLICE_STAMPS)/scan_swap.sum: $(SLICE_BUILD)/2_pdn.odb FORCE
	$(call slice_stamp,scan_swap,flow/avc_slice/scan_swap.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_BUILD)/2_pdn.odb)
$(SLICE_BUILD)/3_scan_swap.odb: $(SLICE_STAMPS)/scan_swap.sum
	$(call slice_stage,scan_swap)

$(SLICE_STAMPS)/global_place.sum: $(SLICE_BUILD)/3_scan_swap.odb FORCE
	$(call slice_stamp,global_place,flow/avc_slice/global_place.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_BUILD)/3_scan_swap.odb)
$(SLICE_BUILD)/4_global_place.odb: $(SLICE_STAMPS)/global_place.sum
	$(call slice_stage,global_place)

$(SLICE_STAMPS)/scan_stitch.sum: $(SLICE_BUILD)/4_global_place.odb FORCE
	$(call slice_stamp,scan_stitch,flow/avc_slice/scan_stitch.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_BUILD)/4_global_place.odb)
$(SLICE_BUILD)/5_scan_stitch.odb: $(SLICE_STAMPS)/scan_stitch.sum
	$(call slice_stage,scan_stitch)

$(SLICE_STAMPS)/place.sum: $(SLICE_BUILD)/5_scan_stitch.odb FORCE
	$(call slice_stamp,place,flow/avc_slice/place.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_BUILD)/5_scan_stitch.odb)
$(SLICE_BUILD)/6_place.odb: $(SLICE_STAMPS)/place.sum
	$(call slice_stage,place)
	@cat $(SLICE_BUILD)/reports/place_summary.rpt

$(SLICE_STAMPS)/cts.sum: $(SLICE_BUILD)/6_place.odb FORCE
	$(call slice_stamp,cts,flow/avc_slice/cts.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_BUILD)/6_place.odb)
$(SLICE_BUILD)/7_cts.odb: $(SLICE_STAMPS)/cts.sum
	$(call slice_stage,cts)
	@cat $(SLICE_BUILD)/reports/cts_summary.rpt

$(SLICE_STAMPS)/global_route.sum: $(SLICE_BUILD)/7_cts.odb FORCE
	$(call slice_stamp,global_route,flow/avc_slice/global_route.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_BUILD)/7_cts.odb)
$(SLICE_BUILD)/8_global_route.odb: $(SLICE_STAMPS)/global_route.sum
	$(call slice_stage,global_route)
	@cat $(SLICE_BUILD)/reports/global_route_summary.rpt

$(SLICE_STAMPS)/detail_route.sum: $(SLICE_BUILD)/8_global_route.odb FORCE
	$(call slice_stamp,detail_route,flow/avc_slice/detail_route.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_BUILD)/8_global_route.odb)
$(SLICE_BUILD)/9_detail_route.odb: $(SLICE_STAMPS)/detail_route.sum
	$(call slice_stage,detail_route)
	@cat $(SLICE_BUILD)/reports/detail_route_summary.rpt

# Final database, DEF and netlist for sign-off
$(SLICE_STAMPS)/final.sum: $(SLICE_BUILD)/9_detail_route.odb FORCE
	$(call slice_stamp,final,flow/avc_slice/final.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_BUILD)/9_detail_route.odb)
$(SLICE_BUILD)/10_final.odb: $(SLICE_STAMPS)/final.sum
	$(call slice_stage,final)
	@cat $(SLICE_BUILD)/reports/final_summary.rpt

# Floorplan and scan check, on the stitched and on the placed slice
$(SLICE_STAMPS)/check_%.sum: $(SLICE_BUILD)/%.odb FORCE
	$(call slice_stamp,check,scripts/check_floorplan.py flow/avc_slice/settings.tcl $(SLICE_BUILD)/$*.def)
$(SLICE_BUILD)/reports/check_%.rpt: $(SLICE_STAMPS)/check_%.sum
	@echo "slice: floorplan check of $*"
	@python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/$*.def \
		--settings flow/avc_slice/settings.tcl $(addprefix --lef ,$(SLICE_LEFS)) > $@.new || \
		{ cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Layout stream, with the SRAMs as black boxes and the slice's pins drawn as
# metal too
SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_CELL_GDS := $(foreach vt,R L SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_STREAM_WORDS = --def $(SLICE_FINAL)/avc_slice.def --top avc_slice \
	--tech $(SLICE_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(SLICE_LEFS)) \
	$(addprefix --cells ,$(SLICE_CELL_GDS)) --black-box fakeram_256x128 \
	--pin-layers 19,20,30,40,50,60

$(SLICE_STAMPS)/gds.sum: $(SLICE_BUILD)/10_final.odb FORCE
	$(call slice_stamp,gds $(SLICE_STREAM_WORDS),flow/common/stream_gds.py $(SLICE_FINAL)/avc_slice.def)
$(SLICE_FINAL)/avc_slice.gds: $(SLICE_STAMPS)/gds.sum
	@echo "slice: stream"
	@python3 flow/common/stream_gds.py $(SLICE_STREAM_WORDS) --out $@ > $(SLICE_LOGS)/gds.log 2>&1 || \
		{ tail -n 30 $(SLICE_LOGS)/gds.log; echo "slice: stream failed, see $(SLICE_LOGS)/gds.log"; exit 1; }
	@tail -n 3 $(SLICE_LOGS)/gds.log

# Picture of the routed slice for the documents
doc/images/avc_slice_routed.png: $(SLICE_BUILD)/10_final.odb
	@echo "slice: picture"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_FINAL)/avc_slice.def IMAGE_PNG=$@ IMAGE_LEFS="$(SLICE_LEFS)" IMAGE_WIDTH=400 IMAGE_MAX_BYTES=300000 \
		openroad -threads $(SLICE_THREADS) -exit scripts/layout_image.tcl > $(SLICE_LOGS)/image.log 2>&1 || \
		{ tail -n 30 $(SLICE_LOGS)/image.log; echo "slice: picture failed"; exit 1; }

# Read-modify-write, walk and fill paths of the routed slice at SS
$(SLICE_STAMPS)/paths.sum: $(SLICE_BUILD)/10_final.odb FORCE
	$(call slice_stamp,paths,flow/avc_slice/path_report.tcl $(SLICE_COMMON) constraints/avc_slice_func.sdc $(SLICE_BUILD)/10_final.odb)
$(SLICE_BUILD)/reports/rmw_walk_fill_paths.rpt: $(SLICE_STAMPS)/paths.sum
	$(call slice_stage,path_report)

# Views for the top from the routed slice: the abstract, and a timing view
# of each corner in a session of its own
$(SLICE_STAMPS)/abstract.sum: $(SLICE_BUILD)/10_final.odb FORCE
	$(call slice_stamp,abstract,flow/avc_slice/abstract.tcl $(SLICE_COMMON) $(SLICE_BUILD)/10_final.odb)
$(SLICE_BUILD)/views/avc_slice.lef: $(SLICE_STAMPS)/abstract.sum
	$(call slice_stage,abstract)

$(SLICE_STAMPS)/timing_view_%.sum: $(SLICE_BUILD)/10_final.odb FORCE
	$(call slice_stamp,timing_view $*,flow/avc_slice/timing_view.tcl $(SLICE_COMMON) constraints/avc_slice_func.sdc $(SLICE_BUILD)/10_final.odb)
$(SLICE_BUILD)/views/avc_slice_%.lib: $(SLICE_STAMPS)/timing_view_%.sum
	@mkdir -p $(SLICE_LOGS)
	@echo "slice: timing view $*"
	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(SLICE_RUN) flow/avc_slice/timing_view.tcl > $(SLICE_LOGS)/timing_view_$*.log 2>&1 || \
		{ tail -n 30 $(SLICE_LOGS)/timing_view_$*.log; echo "slice: timing view $* failed"; exit 1; }

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan-swap slice-global-place \
	slice-scan-stitch slice-place slice-cts slice-global-route \
	slice-detail-route slice-final slice-gds slice-image slice-check slice-ci slice-lef slice-views slice-paths
slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_pdn.odb
slice-scan-swap: $(SLICE_BUILD)/3_scan_swap.odb
slice-global-place: $(SLICE_BUILD)/4_global_place.odb
slice-scan-stitch: $(SLICE_BUILD)/5_scan_stitch.odb
slice-place: $(SLICE_BUILD)/6_place.odb
slice-cts: $(SLICE_BUILD)/7_cts.odb
slice-global-route: $(SLICE_BUILD)/8_global_route.odb
slice-detail-route: $(SLICE_BUILD)/9_detail_route.odb
slice-final: $(SLICE_BUILD)/10_final.odb
slice-gds: $(SLICE_FINAL)/avc_slice.gds
slice-image: doc/images/avc_slice_routed.png
slice-check: $(SLICE_BUILD)/reports/check_6_place.rpt
slice-ci: $(SLICE_BUILD)/reports/check_5_scan_stitch.rpt
slice-lef: $(SLICE_BUILD)/views/avc_slice.lef
slice-paths: $(SLICE_BUILD)/reports/rmw_walk_fill_paths.rpt
slice-views: slice-lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_BUILD)/views/avc_slice_$(corner).lib)

TARGETS += slice-synth slice-floorplan slice-pdn slice-scan-swap slice-global-place \
	slice-scan-stitch slice-place slice-cts slice-global-route \
	slice-detail-route slice-final slice-gds slice-image slice-check slice-ci slice-lef slice-views slice-paths
