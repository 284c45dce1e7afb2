# Release 1.4: the slice with the round-robin answer and install choices, hardened by release 1.2's flow in a build folder of its own

SLICE_FIX2_BUILD := $(BUILD)/avc_slice_fix2
SLICE_FIX2_THREADS ?= 4
SLICE_FIX2_FLOW := flow/avc_slice_pwr1
SLICE_FIX2_RTL := $(patsubst rtl/%,$(FIX2_SRC)/rtl/%,$(SLICE_RTL))
SLICE_FIX2_COMMON := $(SLICE_COMMON) $(SLICE_FIX2_FLOW)/settings.tcl

SLICE_FIX2_ABS := $(abspath $(SLICE_FIX2_BUILD))
SLICE_FIX2_STAMPS := $(SLICE_FIX2_BUILD)/stamps
SLICE_FIX2_NETLIST := $(SLICE_FIX2_BUILD)/synth/avc_slice.v
SLICE_FIX2_LOGS := $(SLICE_FIX2_BUILD)/logs
SLICE_FIX2_FINAL := $(SLICE_FIX2_BUILD)/final
# Release 1.2's flow allows three one-track global-route overflows on gcell edges with free
# tracks; this netlist leaves one. The detailed route must still end with no violation.
SLICE_FIX2_OVERFLOW_ALLOWED := 3
# Each memory clock gate may hang on the leaf's parent net or the net above it, not higher
SLICE_FIX2_GATE_LEVELS_UP := 1
SLICE_FIX2_RUN = SLICE_BUILD=$(SLICE_FIX2_ABS) SLICE_OVERFLOW_ALLOWED=$(SLICE_FIX2_OVERFLOW_ALLOWED) \
	SLICE_GATE_LEVELS_UP=$(SLICE_FIX2_GATE_LEVELS_UP) \
	$(call PNR_SCRIPT,$(SLICE_FIX2_THREADS))

# Run one layout stage from a flow folder, with its log and its wall time
define slice_fix2_stage
	@mkdir -p $(SLICE_FIX2_LOGS)
	@echo "slice fix2: $(2)"
	@start=$$(date +%s); \
	$(SLICE_FIX2_RUN) $(1)/$(2).tcl > $(SLICE_FIX2_LOGS)/$(2).log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX2_LOGS)/$(2).log; echo "slice fix2: $(2) failed, see $(SLICE_FIX2_LOGS)/$(2).log"; exit 1; }; \
	echo "slice fix2: $(2) took $$(( $$(date +%s) - start )) s"
endef

.PRECIOUS: $(SLICE_FIX2_STAMPS)/check_%.sum $(SLICE_FIX2_STAMPS)/timing_view_%.sum

# Synthesis of the patched RTL with release 1.0's settings
SLICE_FIX2_SYNTH_WORDS = top=avc_slice out=$(SLICE_FIX2_BUILD)/synth sdc=constraints/avc_slice_func.sdc \
	"rtl=$(SLICE_FIX2_RTL)" "parameters=$(SLICE_PARAMETERS)" threads=$(SLICE_FIX2_THREADS)

$(SLICE_FIX2_STAMPS)/synth.sum: $(FIX2_SRC)/sources.sum FORCE
	$(call slice_stamp,$(SYNTH) $(SLICE_FIX2_SYNTH_WORDS),tools/synth.tcl $(SLICE_FIX2_RTL) $(SLICE_SDC) flow/common/platform.tcl)

$(SLICE_FIX2_NETLIST): $(SLICE_FIX2_STAMPS)/synth.sum
	@mkdir -p $(SLICE_FIX2_LOGS)
	@echo "slice fix2: synthesis"
	@$(SYNTH) tools/synth.tcl $(SLICE_FIX2_SYNTH_WORDS) > $(SLICE_FIX2_LOGS)/synth.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX2_LOGS)/synth.log; echo "slice fix2: synthesis failed, see $(SLICE_FIX2_LOGS)/synth.log"; exit 1; }
	@cat $(SLICE_FIX2_BUILD)/synth/results.rpt

# Release 1.0's floorplan in its outline, then its grid, scan and placement
$(SLICE_FIX2_STAMPS)/floorplan.sum: $(SLICE_FIX2_NETLIST) FORCE
	$(call slice_stamp,floorplan,$(SLICE_FIX2_FLOW)/floorplan.tcl flow/avc_slice/floorplan.tcl $(SLICE_FIX2_COMMON) $(SLICE_FIX2_NETLIST))
$(SLICE_FIX2_BUILD)/1_floorplan.odb: $(SLICE_FIX2_STAMPS)/floorplan.sum
	$(call slice_fix2_stage,$(SLICE_FIX2_FLOW),floorplan)

$(SLICE_FIX2_STAMPS)/pdn.sum: $(SLICE_FIX2_BUILD)/1_floorplan.odb FORCE
	$(call slice_stamp,pdn,flow/avc_slice/pdn.tcl $(SLICE_COMMON) $(SLICE_FIX2_BUILD)/1_floorplan.odb)
$(SLICE_FIX2_BUILD)/2_pdn.odb: $(SLICE_FIX2_STAMPS)/pdn.sum
	$(call slice_fix2_stage,flow/avc_slice,pdn)

$(SLICE_FIX2_STAMPS)/scan_swap.sum: $(SLICE_FIX2_BUILD)/2_pdn.odb FORCE
	$(call slice_stamp,scan_swap,flow/avc_slice/scan_swap.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_FIX2_BUILD)/2_pdn.odb)
$(SLICE_FIX2_BUILD)/3_scan_swap.odb: $(SLICE_FIX2_STAMPS)/scan_swap.sum
	$(call slice_fix2_stage,flow/avc_slice,scan_swap)

$(SLICE_FIX2_STAMPS)/global_place.sum: $(SLICE_FIX2_BUILD)/3_scan_swap.odb FORCE
	$(call slice_stamp,global_place,flow/avc_slice/global_place.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX2_BUILD)/3_scan_swap.odb)
$(SLICE_FIX2_BUILD)/4_global_place.odb: $(SLICE_FIX2_STAMPS)/global_place.sum
	$(call slice_fix2_stage,flow/avc_slice,global_place)

$(SLICE_FIX2_STAMPS)/scan_stitch.sum: $(SLICE_FIX2_BUILD)/4_global_place.odb FORCE
	$(call slice_stamp,scan_stitch,flow/avc_slice/scan_stitch.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_FIX2_BUILD)/4_global_place.odb)
$(SLICE_FIX2_BUILD)/5_scan_stitch.odb: $(SLICE_FIX2_STAMPS)/scan_stitch.sum
	$(call slice_fix2_stage,flow/avc_slice,scan_stitch)

$(SLICE_FIX2_STAMPS)/place.sum: $(SLICE_FIX2_BUILD)/5_scan_stitch.odb FORCE
	$(call slice_stamp,place,flow/avc_slice/place.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX2_BUILD)/5_scan_stitch.odb)
$(SLICE_FIX2_BUILD)/6_place.odb: $(SLICE_FIX2_STAMPS)/place.sum
	$(call slice_fix2_stage,flow/avc_slice,place)
	@cat $(SLICE_FIX2_BUILD)/reports/place_summary.rpt

# Clock tree of the gated slice, with its leaf buffers sized for their loads
# and the memory gates where release 1.0's memory clock buffers stood
$(SLICE_FIX2_STAMPS)/cts.sum: $(SLICE_FIX2_BUILD)/6_place.odb FORCE
	$(call slice_stamp,cts levels_up=$(SLICE_FIX2_GATE_LEVELS_UP),$(SLICE_FIX2_FLOW)/cts.tcl $(SLICE_FIX2_FLOW)/clock_report.tcl $(SLICE_FIX2_FLOW)/leaf_sizing.tcl flow/common/report.tcl $(SLICE_FIX2_COMMON) $(SLICE_SDC) $(SLICE_FIX2_BUILD)/6_place.odb)
$(SLICE_FIX2_BUILD)/7_cts.odb: $(SLICE_FIX2_STAMPS)/cts.sum
	$(call slice_fix2_stage,$(SLICE_FIX2_FLOW),cts)
	@cat $(SLICE_FIX2_BUILD)/reports/cts_summary.rpt $(SLICE_FIX2_BUILD)/reports/cts_memory_clocks.rpt

# Global route with this flow's settings, then the detailed route and the
# final database with release 1.0's stages
$(SLICE_FIX2_STAMPS)/global_route.sum: $(SLICE_FIX2_BUILD)/7_cts.odb FORCE
	$(call slice_stamp,global_route overflow=$(SLICE_FIX2_OVERFLOW_ALLOWED),$(SLICE_FIX2_FLOW)/global_route.tcl flow/common/report.tcl $(SLICE_FIX2_COMMON) $(SLICE_SDC) $(SLICE_FIX2_BUILD)/7_cts.odb)
$(SLICE_FIX2_BUILD)/8_global_route.odb: $(SLICE_FIX2_STAMPS)/global_route.sum
	$(call slice_fix2_stage,$(SLICE_FIX2_FLOW),global_route)
	@cat $(SLICE_FIX2_BUILD)/reports/global_route_summary.rpt

$(SLICE_FIX2_STAMPS)/detail_route.sum: $(SLICE_FIX2_BUILD)/8_global_route.odb FORCE
	$(call slice_stamp,detail_route,flow/avc_slice/detail_route.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX2_BUILD)/8_global_route.odb)
$(SLICE_FIX2_BUILD)/9_detail_route.odb: $(SLICE_FIX2_STAMPS)/detail_route.sum
	$(call slice_fix2_stage,flow/avc_slice,detail_route)
	@cat $(SLICE_FIX2_BUILD)/reports/detail_route_summary.rpt

$(SLICE_FIX2_STAMPS)/final.sum: $(SLICE_FIX2_BUILD)/9_detail_route.odb FORCE
	$(call slice_stamp,final,flow/avc_slice/final.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_FIX2_BUILD)/9_detail_route.odb)
$(SLICE_FIX2_BUILD)/10_final.odb: $(SLICE_FIX2_STAMPS)/final.sum
	$(call slice_fix2_stage,flow/avc_slice,final)
	@cat $(SLICE_FIX2_BUILD)/reports/final_summary.rpt

# Memory clocks of the routed slice, on its extracted wires
$(SLICE_FIX2_STAMPS)/memory_clocks.sum: $(SLICE_FIX2_BUILD)/10_final.odb FORCE
	$(call slice_stamp,memory_clocks,$(SLICE_FIX2_FLOW)/memory_clocks.tcl $(SLICE_FIX2_FLOW)/clock_report.tcl $(SLICE_FIX2_COMMON) $(SLICE_SDC) $(SLICE_FIX2_BUILD)/10_final.odb)
$(SLICE_FIX2_BUILD)/reports/final_memory_clocks.rpt: $(SLICE_FIX2_STAMPS)/memory_clocks.sum
	$(call slice_fix2_stage,$(SLICE_FIX2_FLOW),memory_clocks)

# Floorplan and scan check, on the stitched and on the placed slice
$(SLICE_FIX2_STAMPS)/check_%.sum: $(SLICE_FIX2_BUILD)/%.odb FORCE
	$(call slice_stamp,check,scripts/check_floorplan.py flow/avc_slice/settings.tcl $(SLICE_FIX2_BUILD)/$*.def)
$(SLICE_FIX2_BUILD)/reports/check_%.rpt: $(SLICE_FIX2_STAMPS)/check_%.sum
	@echo "slice fix2: floorplan check of $*"
	@python3 scripts/check_floorplan.py --def $(SLICE_FIX2_BUILD)/$*.def \
		--settings flow/avc_slice/settings.tcl $(addprefix --lef ,$(SLICE_LEFS)) > $@.new || \
		{ cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Layout stream, as release 1.0's
SLICE_FIX2_STREAM_WORDS = $(subst $(SLICE_FINAL)/,$(SLICE_FIX2_FINAL)/,$(SLICE_STREAM_WORDS))

$(SLICE_FIX2_STAMPS)/gds.sum: $(SLICE_FIX2_BUILD)/10_final.odb FORCE
	$(call slice_stamp,gds $(SLICE_FIX2_STREAM_WORDS),flow/common/stream_gds.py $(SLICE_FIX2_FINAL)/avc_slice.def)
$(SLICE_FIX2_FINAL)/avc_slice.gds: $(SLICE_FIX2_STAMPS)/gds.sum
	@echo "slice fix2: stream"
	@python3 flow/common/stream_gds.py $(SLICE_FIX2_STREAM_WORDS) --out $@ > $(SLICE_FIX2_LOGS)/gds.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX2_LOGS)/gds.log; echo "slice fix2: stream failed, see $(SLICE_FIX2_LOGS)/gds.log"; exit 1; }
	@tail -n 3 $(SLICE_FIX2_LOGS)/gds.log

# Picture of the routed slice for the documents
doc/images/avc_slice_fix2_routed.png: $(SLICE_FIX2_BUILD)/10_final.odb
	@echo "slice fix2: picture"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_FIX2_FINAL)/avc_slice.def IMAGE_PNG=$@ IMAGE_LEFS="$(SLICE_LEFS)" IMAGE_WIDTH=400 IMAGE_MAX_BYTES=300000 \
		openroad -threads $(SLICE_FIX2_THREADS) -exit scripts/layout_image.tcl > $(SLICE_FIX2_LOGS)/image.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX2_LOGS)/image.log; echo "slice fix2: picture failed"; exit 1; }

# Views for the top: the abstract, and a timing view of each corner in a
# session of its own
$(SLICE_FIX2_STAMPS)/abstract.sum: $(SLICE_FIX2_BUILD)/10_final.odb FORCE
	$(call slice_stamp,abstract,flow/avc_slice/abstract.tcl $(SLICE_COMMON) $(SLICE_FIX2_BUILD)/10_final.odb)
$(SLICE_FIX2_BUILD)/views/avc_slice.lef: $(SLICE_FIX2_STAMPS)/abstract.sum
	$(call slice_fix2_stage,flow/avc_slice,abstract)

$(SLICE_FIX2_STAMPS)/timing_view_%.sum: $(SLICE_FIX2_BUILD)/10_final.odb FORCE
	$(call slice_stamp,timing_view $*,flow/avc_slice/timing_view.tcl $(SLICE_COMMON) constraints/avc_slice_func.sdc $(SLICE_FIX2_BUILD)/10_final.odb)
$(SLICE_FIX2_BUILD)/views/avc_slice_%.lib: $(SLICE_FIX2_STAMPS)/timing_view_%.sum
	@mkdir -p $(SLICE_FIX2_LOGS)
	@echo "slice fix2: timing view $*"
	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(SLICE_FIX2_RUN) flow/avc_slice/timing_view.tcl > $(SLICE_FIX2_LOGS)/timing_view_$*.log 2>&1 || \
		{ tail -n 30 $(SLICE_FIX2_LOGS)/timing_view_$*.log; echo "slice fix2: timing view $* failed"; exit 1; }

# The abstract must stay release 1.0's, and the check must catch one moved pin
SLICE_FIX2_LEF := $(SLICE_FIX2_BUILD)/views/avc_slice.lef
SLICE_FIX2_LEF_FROZEN := $(SLICE_BUILD)/views/avc_slice.lef

slice-fix2-lef-check: $(SLICE_FIX2_LEF)
	@echo "slice fix2: abstract against release 1.0's"
	@python3 scripts/compare_lef.py --reference $(SLICE_FIX2_LEF_FROZEN) --candidate $(SLICE_FIX2_LEF)

slice-fix2-lef-check-selftest:
	@echo "slice fix2: abstract check self-test"
	@mkdir -p $(SLICE_FIX2_BUILD)/selftest
	@python3 scripts/compare_lef.py --move-pin-copy $(SLICE_FIX2_LEF_FROZEN) \
		--out $(SLICE_FIX2_BUILD)/selftest/avc_slice_moved_pin.lef
	@python3 scripts/compare_lef.py --reference $(SLICE_FIX2_LEF_FROZEN) --candidate $(SLICE_FIX2_LEF_FROZEN) \
		> $(SLICE_FIX2_BUILD)/selftest/lef_same.log 2>&1 || \
		{ cat $(SLICE_FIX2_BUILD)/selftest/lef_same.log; echo "slice fix2: the check fails on release 1.0's own abstract"; exit 1; }
	@python3 scripts/compare_lef.py --reference $(SLICE_FIX2_LEF_FROZEN) \
		--candidate $(SLICE_FIX2_BUILD)/selftest/avc_slice_moved_pin.lef \
		> $(SLICE_FIX2_BUILD)/selftest/lef_moved.log 2>&1; status=$$?; \
		cat $(SLICE_FIX2_BUILD)/selftest/lef_moved.log; \
		if [ $$status -eq 1 ]; then echo "slice fix2: the check fails on a moved pin, as it must"; \
		else echo "slice fix2: the check gave $$status on a moved pin, not 1"; exit 1; fi

.PHONY: slice-fix2-synth slice-fix2-floorplan slice-fix2-pdn slice-fix2-scan-swap slice-fix2-global-place \
	slice-fix2-scan-stitch slice-fix2-place slice-fix2-cts slice-fix2-global-route \
	slice-fix2-detail-route slice-fix2-final slice-fix2-memory-clocks slice-fix2-gds slice-fix2-image \
	slice-fix2-check slice-fix2-lef slice-fix2-views slice-fix2-lef-check slice-fix2-lef-check-selftest
slice-fix2-synth: $(SLICE_FIX2_NETLIST)
slice-fix2-floorplan: $(SLICE_FIX2_BUILD)/1_floorplan.odb
slice-fix2-pdn: $(SLICE_FIX2_BUILD)/2_pdn.odb
slice-fix2-scan-swap: $(SLICE_FIX2_BUILD)/3_scan_swap.odb
slice-fix2-global-place: $(SLICE_FIX2_BUILD)/4_global_place.odb
slice-fix2-scan-stitch: $(SLICE_FIX2_BUILD)/5_scan_stitch.odb
slice-fix2-place: $(SLICE_FIX2_BUILD)/6_place.odb
slice-fix2-cts: $(SLICE_FIX2_BUILD)/7_cts.odb
slice-fix2-global-route: $(SLICE_FIX2_BUILD)/8_global_route.odb
slice-fix2-detail-route: $(SLICE_FIX2_BUILD)/9_detail_route.odb
slice-fix2-final: $(SLICE_FIX2_BUILD)/10_final.odb
slice-fix2-memory-clocks: $(SLICE_FIX2_BUILD)/reports/final_memory_clocks.rpt
slice-fix2-gds: $(SLICE_FIX2_FINAL)/avc_slice.gds
slice-fix2-image: doc/images/avc_slice_fix2_routed.png
slice-fix2-check: $(SLICE_FIX2_BUILD)/reports/check_6_place.rpt
slice-fix2-lef: $(SLICE_FIX2_LEF)
slice-fix2-views: slice-fix2-lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_FIX2_BUILD)/views/avc_slice_$(corner).lib)

TARGETS += slice-fix2-synth slice-fix2-floorplan slice-fix2-pdn slice-fix2-scan-swap slice-fix2-global-place \
	slice-fix2-scan-stitch slice-fix2-place slice-fix2-cts slice-fix2-global-route \
	slice-fix2-detail-route slice-fix2-final slice-fix2-memory-clocks slice-fix2-gds slice-fix2-image \
	slice-fix2-check slice-fix2-lef slice-fix2-views slice-fix2-lef-check slice-fix2-lef-check-selftest

# Enable paths of the clock gates, on the sign-off run's routed netlist and parasitics:
# the memory gates beside the paths into the memories' ce_in (report only)
SLICE_FIX2_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_slice_fix2
SLICE_FIX2_CHECKS := $(SLICE_FIX2_BUILD)/checks

.PHONY: slice-fix2-gate-paths
slice-fix2-gate-paths:
	@for corner in SS FF; do \
		echo "slice fix2: clock gate enable paths at $$corner"; \
		mkdir -p $(SLICE_FIX2_CHECKS); \
		FLAT_OUT=$(SLICE_FIX2_CHECKS)/gate_enable_$$corner.txt FLAT_CORNER=$$corner TIMING_THREADS=$(SLICE_FIX2_THREADS) \
			GATE_NETLIST=$(SLICE_FIX2_SIGNOFF_OUT)/layout/final.v GATE_SPEF=$(SLICE_FIX2_SIGNOFF_OUT)/parasitics/$$corner.spef \
			$(call PNR_SCRIPT,$(SLICE_FIX2_THREADS)) scripts/gate_enable_paths.tcl > $(SLICE_FIX2_CHECKS)/gate_enable_$$corner.log 2>&1 || \
			{ tail -n 5 $(SLICE_FIX2_CHECKS)/gate_enable_$$corner.log; exit 1; }; \
		grep "^memory" $(SLICE_FIX2_CHECKS)/gate_enable_$$corner.txt | tr '\t' ' '; \
	done

TARGETS += slice-fix2-gate-paths
