# Release 1.3: the repaired slice, hardened by release 1.2's flow in a build folder of its own

SLICE_FIX1_BUILD := $(BUILD)/avc_slice_fix1
SLICE_FIX1_THREADS ?= 4
SLICE_FIX1_FLOW := flow/avc_slice_pwr1
SLICE_FIX1_RTL := $(patsubst rtl/%,$(FIX1_SRC)/rtl/%,$(SLICE_RTL))
SLICE_FIX1_COMMON := $(SLICE_COMMON) $(SLICE_FIX1_FLOW)/settings.tcl

SLICE_FIX1_ABS := $(abspath $(SLICE_FIX1_BUILD))
SLICE_FIX1_STAMPS := $(SLICE_FIX1_BUILD)/stamps
SLICE_FIX1_NETLIST := $(SLICE_FIX1_BUILD)/synth/avc_slice.v
SLICE_FIX1_LOGS := $(SLICE_FIX1_BUILD)/logs
SLICE_FIX1_FINAL := $(SLICE_FIX1_BUILD)/final
# The repaired netlist leaves four one-track global-route overflows on gcell edges with
# free tracks (M2, M4 and M6 near (50 to 61, 14 to 20) um), one more than release 1.2's
# slice. The detailed route must still end with no violation.
SLICE_FIX1_OVERFLOW_ALLOWED := 4
SLICE_FIX1_RUN = SLICE_BUILD=$(SLICE_FIX1_ABS) SLICE_OVERFLOW_ALLOWED=$(SLICE_FIX1_OVERFLOW_ALLOWED) \
	$(call PNR_SCRIPT,$(SLICE_FIX1_THREADS))

# Run one layout stage from a flow folder, with its log and its wall time
define slice_fix1_stage
	@mkdir -p $(SLICE_FIX1_LOGS)
	@echo "slice fix1: $(2)"
	@start=$$(date +%s); \
	$(SLICE_FIX1_RUN) $(1)/$(2).tcl > $(SLICE_FIX1_LOGS)/$(2).log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX1_LOGS)/$(2).log; echo "slice fix1: $(2) failed, see $(SLICE_FIX1_LOGS)/$(2).log"; exit 1; }; \
	echo "slice fix1: $(2) took $$(( $$(date +%s) - start )) s"
endef

.PRECIOUS: $(SLICE_FIX1_STAMPS)/check_%.sum $(SLICE_FIX1_STAMPS)/timing_view_%.sum

# Synthesis of the patched RTL with release 1.0's settings
SLICE_FIX1_SYNTH_WORDS = top=avc_slice out=$(SLICE_FIX1_BUILD)/synth sdc=constraints/avc_slice_func.sdc \
	"rtl=$(SLICE_FIX1_RTL)" "parameters=$(SLICE_PARAMETERS)" threads=$(SLICE_FIX1_THREADS)

$(SLICE_FIX1_STAMPS)/synth.sum: $(FIX1_SRC)/sources.sum FORCE
	$(call slice_stamp,$(SYNTH) $(SLICE_FIX1_SYNTH_WORDS),tools/synth.tcl $(SLICE_FIX1_RTL) $(SLICE_SDC) flow/common/platform.tcl)

$(SLICE_FIX1_NETLIST): $(SLICE_FIX1_STAMPS)/synth.sum
	@mkdir -p $(SLICE_FIX1_LOGS)
	@echo "slice fix1: synthesis"
	@$(SYNTH) tools/synth.tcl $(SLICE_FIX1_SYNTH_WORDS) > $(SLICE_FIX1_LOGS)/synth.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX1_LOGS)/synth.log; echo "slice fix1: synthesis failed, see $(SLICE_FIX1_LOGS)/synth.log"; exit 1; }
	@cat $(SLICE_FIX1_BUILD)/synth/results.rpt

# Release 1.0's floorplan in its outline, then its grid, scan and placement
$(SLICE_FIX1_STAMPS)/floorplan.sum: $(SLICE_FIX1_NETLIST) FORCE
	$(call slice_stamp,floorplan,$(SLICE_FIX1_FLOW)/floorplan.tcl flow/avc_slice/floorplan.tcl $(SLICE_FIX1_COMMON) $(SLICE_FIX1_NETLIST))
$(SLICE_FIX1_BUILD)/1_floorplan.odb: $(SLICE_FIX1_STAMPS)/floorplan.sum
	$(call slice_fix1_stage,$(SLICE_FIX1_FLOW),floorplan)

$(SLICE_FIX1_STAMPS)/pdn.sum: $(SLICE_FIX1_BUILD)/1_floorplan.odb FORCE
	$(call slice_stamp,pdn,flow/avc_slice/pdn.tcl $(SLICE_COMMON) $(SLICE_FIX1_BUILD)/1_floorplan.odb)
$(SLICE_FIX1_BUILD)/2_pdn.odb: $(SLICE_FIX1_STAMPS)/pdn.sum
	$(call slice_fix1_stage,flow/avc_slice,pdn)

$(SLICE_FIX1_STAMPS)/scan_swap.sum: $(SLICE_FIX1_BUILD)/2_pdn.odb FORCE
	$(call slice_stamp,scan_swap,flow/avc_slice/scan_swap.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_FIX1_BUILD)/2_pdn.odb)
$(SLICE_FIX1_BUILD)/3_scan_swap.odb: $(SLICE_FIX1_STAMPS)/scan_swap.sum
	$(call slice_fix1_stage,flow/avc_slice,scan_swap)

$(SLICE_FIX1_STAMPS)/global_place.sum: $(SLICE_FIX1_BUILD)/3_scan_swap.odb FORCE
	$(call slice_stamp,global_place,flow/avc_slice/global_place.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX1_BUILD)/3_scan_swap.odb)
$(SLICE_FIX1_BUILD)/4_global_place.odb: $(SLICE_FIX1_STAMPS)/global_place.sum
	$(call slice_fix1_stage,flow/avc_slice,global_place)

$(SLICE_FIX1_STAMPS)/scan_stitch.sum: $(SLICE_FIX1_BUILD)/4_global_place.odb FORCE
	$(call slice_stamp,scan_stitch,flow/avc_slice/scan_stitch.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_FIX1_BUILD)/4_global_place.odb)
$(SLICE_FIX1_BUILD)/5_scan_stitch.odb: $(SLICE_FIX1_STAMPS)/scan_stitch.sum
	$(call slice_fix1_stage,flow/avc_slice,scan_stitch)

$(SLICE_FIX1_STAMPS)/place.sum: $(SLICE_FIX1_BUILD)/5_scan_stitch.odb FORCE
	$(call slice_stamp,place,flow/avc_slice/place.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX1_BUILD)/5_scan_stitch.odb)
$(SLICE_FIX1_BUILD)/6_place.odb: $(SLICE_FIX1_STAMPS)/place.sum
	$(call slice_fix1_stage,flow/avc_slice,place)
	@cat $(SLICE_FIX1_BUILD)/reports/place_summary.rpt

# Clock tree of the gated slice, with its leaf buffers sized for their loads
# and the memory gates where release 1.0's memory clock buffers stood
$(SLICE_FIX1_STAMPS)/cts.sum: $(SLICE_FIX1_BUILD)/6_place.odb FORCE
	$(call slice_stamp,cts,$(SLICE_FIX1_FLOW)/cts.tcl $(SLICE_FIX1_FLOW)/clock_report.tcl $(SLICE_FIX1_FLOW)/leaf_sizing.tcl flow/common/report.tcl $(SLICE_FIX1_COMMON) $(SLICE_SDC) $(SLICE_FIX1_BUILD)/6_place.odb)
$(SLICE_FIX1_BUILD)/7_cts.odb: $(SLICE_FIX1_STAMPS)/cts.sum
	$(call slice_fix1_stage,$(SLICE_FIX1_FLOW),cts)
	@cat $(SLICE_FIX1_BUILD)/reports/cts_summary.rpt $(SLICE_FIX1_BUILD)/reports/cts_memory_clocks.rpt

# Global route with this flow's settings, then the detailed route and the
# final database with release 1.0's stages
$(SLICE_FIX1_STAMPS)/global_route.sum: $(SLICE_FIX1_BUILD)/7_cts.odb FORCE
	$(call slice_stamp,global_route overflow=$(SLICE_FIX1_OVERFLOW_ALLOWED),$(SLICE_FIX1_FLOW)/global_route.tcl flow/common/report.tcl $(SLICE_FIX1_COMMON) $(SLICE_SDC) $(SLICE_FIX1_BUILD)/7_cts.odb)
$(SLICE_FIX1_BUILD)/8_global_route.odb: $(SLICE_FIX1_STAMPS)/global_route.sum
	$(call slice_fix1_stage,$(SLICE_FIX1_FLOW),global_route)
	@cat $(SLICE_FIX1_BUILD)/reports/global_route_summary.rpt

$(SLICE_FIX1_STAMPS)/detail_route.sum: $(SLICE_FIX1_BUILD)/8_global_route.odb FORCE
	$(call slice_stamp,detail_route,flow/avc_slice/detail_route.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX1_BUILD)/8_global_route.odb)
$(SLICE_FIX1_BUILD)/9_detail_route.odb: $(SLICE_FIX1_STAMPS)/detail_route.sum
	$(call slice_fix1_stage,flow/avc_slice,detail_route)
	@cat $(SLICE_FIX1_BUILD)/reports/detail_route_summary.rpt

$(SLICE_FIX1_STAMPS)/final.sum: $(SLICE_FIX1_BUILD)/9_detail_route.odb FORCE
	$(call slice_stamp,final,flow/avc_slice/final.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX1_BUILD)/9_detail_route.odb)
$(SLICE_FIX1_BUILD)/10_final.odb: $(SLICE_FIX1_STAMPS)/final.sum
	$(call slice_fix1_stage,flow/avc_slice,final)
	@cat $(SLICE_FIX1_BUILD)/reports/final_summary.rpt

# Memory clocks of the routed slice, on its extracted wires
$(SLICE_FIX1_STAMPS)/memory_clocks.sum: $(SLICE_FIX1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,memory_clocks,$(SLICE_FIX1_FLOW)/memory_clocks.tcl $(SLICE_FIX1_FLOW)/clock_report.tcl $(SLICE_FIX1_COMMON) $(SLICE_SDC) $(SLICE_FIX1_BUILD)/10_final.odb)
$(SLICE_FIX1_BUILD)/reports/final_memory_clocks.rpt: $(SLICE_FIX1_STAMPS)/memory_clocks.sum
	$(call slice_fix1_stage,$(SLICE_FIX1_FLOW),memory_clocks)

# Floorplan and scan check, on the stitched and on the placed slice
$(SLICE_FIX1_STAMPS)/check_%.sum: $(SLICE_FIX1_BUILD)/%.odb FORCE
	$(call slice_stamp,check,scripts/check_floorplan.py flow/avc_slice/settings.tcl $(SLICE_FIX1_BUILD)/$*.def)
$(SLICE_FIX1_BUILD)/reports/check_%.rpt: $(SLICE_FIX1_STAMPS)/check_%.sum
	@echo "slice fix1: floorplan check of $*"
	@python3 scripts/check_floorplan.py --def $(SLICE_FIX1_BUILD)/$*.def \
		--settings flow/avc_slice/settings.tcl $(addprefix --lef ,$(SLICE_LEFS)) > $@.new || \
		{ cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Layout stream, as release 1.0's
SLICE_FIX1_STREAM_WORDS = $(subst $(SLICE_FINAL)/,$(SLICE_FIX1_FINAL)/,$(SLICE_STREAM_WORDS))

$(SLICE_FIX1_STAMPS)/gds.sum: $(SLICE_FIX1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,gds $(SLICE_FIX1_STREAM_WORDS),flow/common/stream_gds.py $(SLICE_FIX1_FINAL)/avc_slice.def)
$(SLICE_FIX1_FINAL)/avc_slice.gds: $(SLICE_FIX1_STAMPS)/gds.sum
	@echo "slice fix1: stream"
	@python3 flow/common/stream_gds.py $(SLICE_FIX1_STREAM_WORDS) --out $@ > $(SLICE_FIX1_LOGS)/gds.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX1_LOGS)/gds.log; echo "slice fix1: stream failed, see $(SLICE_FIX1_LOGS)/gds.log"; exit 1; }
	@tail -n 3 $(SLICE_FIX1_LOGS)/gds.log

# Picture of the routed slice for the documents
doc/images/avc_slice_fix1_routed.png: $(SLICE_FIX1_BUILD)/10_final.odb
	@echo "slice fix1: picture"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_FIX1_FINAL)/avc_slice.def IMAGE_PNG=$@ IMAGE_LEFS="$(SLICE_LEFS)" IMAGE_WIDTH=400 IMAGE_MAX_BYTES=300000 \
		openroad -threads $(SLICE_FIX1_THREADS) -exit scripts/layout_image.tcl > $(SLICE_FIX1_LOGS)/image.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX1_LOGS)/image.log; echo "slice fix1: picture failed"; exit 1; }

# Views for the top: the abstract, and a timing view of each corner in a
# session of its own
$(SLICE_FIX1_STAMPS)/abstract.sum: $(SLICE_FIX1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,abstract,flow/avc_slice/abstract.tcl $(SLICE_COMMON) $(SLICE_FIX1_BUILD)/10_final.odb)
$(SLICE_FIX1_BUILD)/views/avc_slice.lef: $(SLICE_FIX1_STAMPS)/abstract.sum
	$(call slice_fix1_stage,flow/avc_slice,abstract)

$(SLICE_FIX1_STAMPS)/timing_view_%.sum: $(SLICE_FIX1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,timing_view $*,flow/avc_slice/timing_view.tcl $(SLICE_COMMON) constraints/avc_slice_func.sdc $(SLICE_FIX1_BUILD)/10_final.odb)
$(SLICE_FIX1_BUILD)/views/avc_slice_%.lib: $(SLICE_FIX1_STAMPS)/timing_view_%.sum
	@mkdir -p $(SLICE_FIX1_LOGS)
	@echo "slice fix1: timing view $*"
	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(SLICE_FIX1_RUN) flow/avc_slice/timing_view.tcl > $(SLICE_FIX1_LOGS)/timing_view_$*.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX1_LOGS)/timing_view_$*.log; echo "slice fix1: timing view $* failed"; exit 1; }

# The abstract must stay release 1.0's, and the check must catch one moved pin
SLICE_FIX1_LEF := $(SLICE_FIX1_BUILD)/views/avc_slice.lef
SLICE_FIX1_LEF_FROZEN := $(SLICE_BUILD)/views/avc_slice.lef

slice-fix1-lef-check: $(SLICE_FIX1_LEF)
	@echo "slice fix1: abstract against release 1.0's"
	@python3 scripts/compare_lef.py --reference $(SLICE_FIX1_LEF_FROZEN) --candidate $(SLICE_FIX1_LEF)

slice-fix1-lef-check-selftest:
	@echo "slice fix1: abstract check self-test"
	@mkdir -p $(SLICE_FIX1_BUILD)/selftest
	@python3 scripts/compare_lef.py --move-pin-copy $(SLICE_FIX1_LEF_FROZEN) \
		--out $(SLICE_FIX1_BUILD)/selftest/avc_slice_moved_pin.lef
	@python3 scripts/compare_lef.py --reference $(SLICE_FIX1_LEF_FROZEN) --candidate $(SLICE_FIX1_LEF_FROZEN) \
		> $(SLICE_FIX1_BUILD)/selftest/lef_same.log 2>&1 || \
		{ cat $(SLICE_FIX1_BUILD)/selftest/lef_same.log; echo "slice fix1: the check fails on release 1.0's own abstract"; exit 1; }
	@python3 scripts/compare_lef.py --reference $(SLICE_FIX1_LEF_FROZEN) \
		--candidate $(SLICE_FIX1_BUILD)/selftest/avc_slice_moved_pin.lef \
		> $(SLICE_FIX1_BUILD)/selftest/lef_moved.log 2>&1; status=$$?; \
		cat $(SLICE_FIX1_BUILD)/selftest/lef_moved.log; \
		if [ $$status -eq 1 ]; then echo "slice fix1: the check fails on a moved pin, as it must"; \
		else echo "slice fix1: the check gave $$status on a moved pin, not 1"; exit 1; fi

.PHONY: slice-fix1-synth slice-fix1-floorplan slice-fix1-pdn slice-fix1-scan-swap slice-fix1-global-place \
	slice-fix1-scan-stitch slice-fix1-place slice-fix1-cts slice-fix1-global-route \
	slice-fix1-detail-route slice-fix1-final slice-fix1-memory-clocks slice-fix1-gds slice-fix1-image \
	slice-fix1-check slice-fix1-lef slice-fix1-views slice-fix1-lef-check slice-fix1-lef-check-selftest
slice-fix1-synth: $(SLICE_FIX1_NETLIST)
slice-fix1-floorplan: $(SLICE_FIX1_BUILD)/1_floorplan.odb
slice-fix1-pdn: $(SLICE_FIX1_BUILD)/2_pdn.odb
slice-fix1-scan-swap: $(SLICE_FIX1_BUILD)/3_scan_swap.odb
slice-fix1-global-place: $(SLICE_FIX1_BUILD)/4_global_place.odb
slice-fix1-scan-stitch: $(SLICE_FIX1_BUILD)/5_scan_stitch.odb
slice-fix1-place: $(SLICE_FIX1_BUILD)/6_place.odb
slice-fix1-cts: $(SLICE_FIX1_BUILD)/7_cts.odb
slice-fix1-global-route: $(SLICE_FIX1_BUILD)/8_global_route.odb
slice-fix1-detail-route: $(SLICE_FIX1_BUILD)/9_detail_route.odb
slice-fix1-final: $(SLICE_FIX1_BUILD)/10_final.odb
slice-fix1-memory-clocks: $(SLICE_FIX1_BUILD)/reports/final_memory_clocks.rpt
slice-fix1-gds: $(SLICE_FIX1_FINAL)/avc_slice.gds
slice-fix1-image: doc/images/avc_slice_fix1_routed.png
slice-fix1-check: $(SLICE_FIX1_BUILD)/reports/check_6_place.rpt
slice-fix1-lef: $(SLICE_FIX1_LEF)
slice-fix1-views: slice-fix1-lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_FIX1_BUILD)/views/avc_slice_$(corner).lib)

TARGETS += slice-fix1-synth slice-fix1-floorplan slice-fix1-pdn slice-fix1-scan-swap slice-fix1-global-place \
	slice-fix1-scan-stitch slice-fix1-place slice-fix1-cts slice-fix1-global-route \
	slice-fix1-detail-route slice-fix1-final slice-fix1-memory-clocks slice-fix1-gds slice-fix1-image \
	slice-fix1-check slice-fix1-lef slice-fix1-views slice-fix1-lef-check slice-fix1-lef-check-selftest

# Enable paths of the clock gates, on the sign-off run's routed netlist and parasitics:
# the memory gates beside the paths into the memories' ce_in (report only)
SLICE_FIX1_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_slice_fix1
SLICE_FIX1_CHECKS := $(SLICE_FIX1_BUILD)/checks

.PHONY: slice-fix1-gate-paths
slice-fix1-gate-paths:
	@for corner in SS FF; do \
		echo "slice fix1: clock gate enable paths at $$corner"; \
		mkdir -p $(SLICE_FIX1_CHECKS); \
		FLAT_OUT=$(SLICE_FIX1_CHECKS)/gate_enable_$$corner.txt FLAT_CORNER=$$corner TIMING_THREADS=$(SLICE_FIX1_THREADS) \
			GATE_NETLIST=$(SLICE_FIX1_SIGNOFF_OUT)/layout/final.v GATE_SPEF=$(SLICE_FIX1_SIGNOFF_OUT)/parasitics/$$corner.spef \
			$(call PNR_SCRIPT,$(SLICE_FIX1_THREADS)) scripts/gate_enable_paths.tcl > $(SLICE_FIX1_CHECKS)/gate_enable_$$corner.log 2>&1 || \
			{ tail -n 5 $(SLICE_FIX1_CHECKS)/gate_enable_$$corner.log; exit 1; }; \
		grep "^memory" $(SLICE_FIX1_CHECKS)/gate_enable_$$corner.txt | tr '\t' ' '; \
	done

TARGETS += slice-fix1-gate-paths
