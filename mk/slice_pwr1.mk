# Release 1.2: the gated slice, hardened in a build folder of its own

SLICE_PWR1_BUILD := $(BUILD)/avc_slice_pwr1
SLICE_PWR1_THREADS ?= 4
SLICE_PWR1_FLOW := flow/avc_slice_pwr1
SLICE_PWR1_RTL := $(patsubst rtl/%,$(PWR1_SRC)/rtl/%,$(SLICE_RTL))
SLICE_PWR1_COMMON := $(SLICE_COMMON) $(SLICE_PWR1_FLOW)/settings.tcl

SLICE_PWR1_ABS := $(abspath $(SLICE_PWR1_BUILD))
SLICE_PWR1_STAMPS := $(SLICE_PWR1_BUILD)/stamps
SLICE_PWR1_NETLIST := $(SLICE_PWR1_BUILD)/synth/avc_slice.v
SLICE_PWR1_LOGS := $(SLICE_PWR1_BUILD)/logs
SLICE_PWR1_FINAL := $(SLICE_PWR1_BUILD)/final
SLICE_PWR1_RUN = SLICE_BUILD=$(SLICE_PWR1_ABS) $(call PNR_SCRIPT,$(SLICE_PWR1_THREADS))

# Run one layout stage from a flow folder, with its log and its wall time
define slice_pwr1_stage
	@mkdir -p $(SLICE_PWR1_LOGS)
	@echo "slice pwr1: $(2)"
	@start=$$(date +%s); \
	$(SLICE_PWR1_RUN) $(1)/$(2).tcl > $(SLICE_PWR1_LOGS)/$(2).log 2>&1 || \
		{ tail -n 30 $(SLICE_PWR1_LOGS)/$(2).log; echo "slice pwr1: $(2) failed, see $(SLICE_PWR1_LOGS)/$(2).log"; exit 1; }; \
	echo "slice pwr1: $(2) took $$(( $$(date +%s) - start )) s"
endef

.PRECIOUS: $(SLICE_PWR1_STAMPS)/check_%.sum $(SLICE_PWR1_STAMPS)/timing_view_%.sum

# Synthesis of the patched RTL with release 1.0's settings
SLICE_PWR1_SYNTH_WORDS = top=avc_slice out=$(SLICE_PWR1_BUILD)/synth sdc=constraints/avc_slice_func.sdc \
	"rtl=$(SLICE_PWR1_RTL)" "parameters=$(SLICE_PARAMETERS)" threads=$(SLICE_PWR1_THREADS)

$(SLICE_PWR1_STAMPS)/synth.sum: $(PWR1_SRC)/sources.sum FORCE
	$(call slice_stamp,$(SYNTH) $(SLICE_PWR1_SYNTH_WORDS),tools/synth.tcl $(SLICE_PWR1_RTL) $(SLICE_SDC) flow/common/platform.tcl)

$(SLICE_PWR1_NETLIST): $(SLICE_PWR1_STAMPS)/synth.sum
	@mkdir -p $(SLICE_PWR1_LOGS)
	@echo "slice pwr1: synthesis"
	@$(SYNTH) tools/synth.tcl $(SLICE_PWR1_SYNTH_WORDS) > $(SLICE_PWR1_LOGS)/synth.log 2>&1 || \
		{ tail -n 30 $(SLICE_PWR1_LOGS)/synth.log; echo "slice pwr1: synthesis failed, see $(SLICE_PWR1_LOGS)/synth.log"; exit 1; }
	@cat $(SLICE_PWR1_BUILD)/synth/results.rpt

# Release 1.0's floorplan in its outline, then its grid, scan and placement
$(SLICE_PWR1_STAMPS)/floorplan.sum: $(SLICE_PWR1_NETLIST) FORCE
	$(call slice_stamp,floorplan,$(SLICE_PWR1_FLOW)/floorplan.tcl flow/avc_slice/floorplan.tcl $(SLICE_PWR1_COMMON) $(SLICE_PWR1_NETLIST))
$(SLICE_PWR1_BUILD)/1_floorplan.odb: $(SLICE_PWR1_STAMPS)/floorplan.sum
	$(call slice_pwr1_stage,$(SLICE_PWR1_FLOW),floorplan)

$(SLICE_PWR1_STAMPS)/pdn.sum: $(SLICE_PWR1_BUILD)/1_floorplan.odb FORCE
	$(call slice_stamp,pdn,flow/avc_slice/pdn.tcl $(SLICE_COMMON) $(SLICE_PWR1_BUILD)/1_floorplan.odb)
$(SLICE_PWR1_BUILD)/2_pdn.odb: $(SLICE_PWR1_STAMPS)/pdn.sum
	$(call slice_pwr1_stage,flow/avc_slice,pdn)

$(SLICE_PWR1_STAMPS)/scan_swap.sum: $(SLICE_PWR1_BUILD)/2_pdn.odb FORCE
	$(call slice_stamp,scan_swap,flow/avc_slice/scan_swap.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_PWR1_BUILD)/2_pdn.odb)
$(SLICE_PWR1_BUILD)/3_scan_swap.odb: $(SLICE_PWR1_STAMPS)/scan_swap.sum
	$(call slice_pwr1_stage,flow/avc_slice,scan_swap)

$(SLICE_PWR1_STAMPS)/global_place.sum: $(SLICE_PWR1_BUILD)/3_scan_swap.odb FORCE
	$(call slice_stamp,global_place,flow/avc_slice/global_place.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_PWR1_BUILD)/3_scan_swap.odb)
$(SLICE_PWR1_BUILD)/4_global_place.odb: $(SLICE_PWR1_STAMPS)/global_place.sum
	$(call slice_pwr1_stage,flow/avc_slice,global_place)

$(SLICE_PWR1_STAMPS)/scan_stitch.sum: $(SLICE_PWR1_BUILD)/4_global_place.odb FORCE
	$(call slice_stamp,scan_stitch,flow/avc_slice/scan_stitch.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_PWR1_BUILD)/4_global_place.odb)
$(SLICE_PWR1_BUILD)/5_scan_stitch.odb: $(SLICE_PWR1_STAMPS)/scan_stitch.sum
	$(call slice_pwr1_stage,flow/avc_slice,scan_stitch)

$(SLICE_PWR1_STAMPS)/place.sum: $(SLICE_PWR1_BUILD)/5_scan_stitch.odb FORCE
	$(call slice_stamp,place,flow/avc_slice/place.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_PWR1_BUILD)/5_scan_stitch.odb)
$(SLICE_PWR1_BUILD)/6_place.odb: $(SLICE_PWR1_STAMPS)/place.sum
	$(call slice_pwr1_stage,flow/avc_slice,place)
	@cat $(SLICE_PWR1_BUILD)/reports/place_summary.rpt

# Clock tree of the gated slice, with its leaf buffers sized for their loads
# and the memory gates where release 1.0's memory clock buffers stood
$(SLICE_PWR1_STAMPS)/cts.sum: $(SLICE_PWR1_BUILD)/6_place.odb FORCE
	$(call slice_stamp,cts,$(SLICE_PWR1_FLOW)/cts.tcl $(SLICE_PWR1_FLOW)/clock_report.tcl $(SLICE_PWR1_FLOW)/leaf_sizing.tcl flow/common/report.tcl $(SLICE_PWR1_COMMON) $(SLICE_SDC) $(SLICE_PWR1_BUILD)/6_place.odb)
$(SLICE_PWR1_BUILD)/7_cts.odb: $(SLICE_PWR1_STAMPS)/cts.sum
	$(call slice_pwr1_stage,$(SLICE_PWR1_FLOW),cts)
	@cat $(SLICE_PWR1_BUILD)/reports/cts_summary.rpt $(SLICE_PWR1_BUILD)/reports/cts_memory_clocks.rpt

# Global route with this flow's settings, then the detailed route and the
# final database with release 1.0's stages
$(SLICE_PWR1_STAMPS)/global_route.sum: $(SLICE_PWR1_BUILD)/7_cts.odb FORCE
	$(call slice_stamp,global_route,$(SLICE_PWR1_FLOW)/global_route.tcl flow/common/report.tcl $(SLICE_PWR1_COMMON) $(SLICE_SDC) $(SLICE_PWR1_BUILD)/7_cts.odb)
$(SLICE_PWR1_BUILD)/8_global_route.odb: $(SLICE_PWR1_STAMPS)/global_route.sum
	$(call slice_pwr1_stage,$(SLICE_PWR1_FLOW),global_route)
	@cat $(SLICE_PWR1_BUILD)/reports/global_route_summary.rpt

$(SLICE_PWR1_STAMPS)/detail_route.sum: $(SLICE_PWR1_BUILD)/8_global_route.odb FORCE
	$(call slice_stamp,detail_route,flow/avc_slice/detail_route.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_PWR1_BUILD)/8_global_route.odb)
$(SLICE_PWR1_BUILD)/9_detail_route.odb: $(SLICE_PWR1_STAMPS)/detail_route.sum
	$(call slice_pwr1_stage,flow/avc_slice,detail_route)
	@cat $(SLICE_PWR1_BUILD)/reports/detail_route_summary.rpt

$(SLICE_PWR1_STAMPS)/final.sum: $(SLICE_PWR1_BUILD)/9_detail_route.odb FORCE
	$(call slice_stamp,final,flow/avc_slice/final.tcl flow/common/report.tcl $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_PWR1_BUILD)/9_detail_route.odb)
$(SLICE_PWR1_BUILD)/10_final.odb: $(SLICE_PWR1_STAMPS)/final.sum
	$(call slice_pwr1_stage,flow/avc_slice,final)
	@cat $(SLICE_PWR1_BUILD)/reports/final_summary.rpt

# Memory clocks of the routed slice, on its extracted wires
$(SLICE_PWR1_STAMPS)/memory_clocks.sum: $(SLICE_PWR1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,memory_clocks,$(SLICE_PWR1_FLOW)/memory_clocks.tcl $(SLICE_PWR1_FLOW)/clock_report.tcl $(SLICE_PWR1_COMMON) $(SLICE_SDC) $(SLICE_PWR1_BUILD)/10_final.odb)
$(SLICE_PWR1_BUILD)/reports/final_memory_clocks.rpt: $(SLICE_PWR1_STAMPS)/memory_clocks.sum
	$(call slice_pwr1_stage,$(SLICE_PWR1_FLOW),memory_clocks)

# Floorplan and scan check, on the stitched and on the placed slice
$(SLICE_PWR1_STAMPS)/check_%.sum: $(SLICE_PWR1_BUILD)/%.odb FORCE
	$(call slice_stamp,check,scripts/check_floorplan.py flow/avc_slice/settings.tcl $(SLICE_PWR1_BUILD)/$*.def)
$(SLICE_PWR1_BUILD)/reports/check_%.rpt: $(SLICE_PWR1_STAMPS)/check_%.sum
	@echo "slice pwr1: floorplan check of $*"
	@python3 scripts/check_floorplan.py --def $(SLICE_PWR1_BUILD)/$*.def \
		--settings flow/avc_slice/settings.tcl $(addprefix --lef ,$(SLICE_LEFS)) > $@.new || \
		{ cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Layout stream, as release 1.0's
SLICE_PWR1_STREAM_WORDS = $(subst $(SLICE_FINAL)/,$(SLICE_PWR1_FINAL)/,$(SLICE_STREAM_WORDS))

$(SLICE_PWR1_STAMPS)/gds.sum: $(SLICE_PWR1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,gds $(SLICE_PWR1_STREAM_WORDS),flow/common/stream_gds.py $(SLICE_PWR1_FINAL)/avc_slice.def)
$(SLICE_PWR1_FINAL)/avc_slice.gds: $(SLICE_PWR1_STAMPS)/gds.sum
	@echo "slice pwr1: stream"
	@python3 flow/common/stream_gds.py $(SLICE_PWR1_STREAM_WORDS) --out $@ > $(SLICE_PWR1_LOGS)/gds.log 2>&1 || \
		{ tail -n 30 $(SLICE_PWR1_LOGS)/gds.log; echo "slice pwr1: stream failed, see $(SLICE_PWR1_LOGS)/gds.log"; exit 1; }
	@tail -n 3 $(SLICE_PWR1_LOGS)/gds.log

# Picture of the routed slice for the documents
doc/images/avc_slice_pwr1_routed.png: $(SLICE_PWR1_BUILD)/10_final.odb
	@echo "slice pwr1: picture"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE_PWR1_FINAL)/avc_slice.def IMAGE_PNG=$@ IMAGE_LEFS="$(SLICE_LEFS)" IMAGE_WIDTH=400 IMAGE_MAX_BYTES=300000 \
		openroad -threads $(SLICE_PWR1_THREADS) -exit scripts/layout_image.tcl > $(SLICE_PWR1_LOGS)/image.log 2>&1 || \
		{ tail -n 30 $(SLICE_PWR1_LOGS)/image.log; echo "slice pwr1: picture failed"; exit 1; }

# Views for the top: the abstract, and a timing view of each corner in a
# session of its own
$(SLICE_PWR1_STAMPS)/abstract.sum: $(SLICE_PWR1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,abstract,flow/avc_slice/abstract.tcl $(SLICE_COMMON) $(SLICE_PWR1_BUILD)/10_final.odb)
$(SLICE_PWR1_BUILD)/views/avc_slice.lef: $(SLICE_PWR1_STAMPS)/abstract.sum
	$(call slice_pwr1_stage,flow/avc_slice,abstract)

$(SLICE_PWR1_STAMPS)/timing_view_%.sum: $(SLICE_PWR1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,timing_view $*,flow/avc_slice/timing_view.tcl $(SLICE_COMMON) constraints/avc_slice_func.sdc $(SLICE_PWR1_BUILD)/10_final.odb)
$(SLICE_PWR1_BUILD)/views/avc_slice_%.lib: $(SLICE_PWR1_STAMPS)/timing_view_%.sum
	@mkdir -p $(SLICE_PWR1_LOGS)
	@echo "slice pwr1: timing view $*"
	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(SLICE_PWR1_RUN) flow/avc_slice/timing_view.tcl > $(SLICE_PWR1_LOGS)/timing_view_$*.log 2>&1 || \
		{ tail -n 30 $(SLICE_PWR1_LOGS)/timing_view_$*.log; echo "slice pwr1: timing view $* failed"; exit 1; }

# The abstract must stay release 1.0's, and the check must catch one moved pin
SLICE_PWR1_LEF := $(SLICE_PWR1_BUILD)/views/avc_slice.lef
SLICE_PWR1_LEF_FROZEN := $(SLICE_BUILD)/views/avc_slice.lef

slice-pwr1-lef-check: $(SLICE_PWR1_LEF)
	@echo "slice pwr1: abstract against release 1.0's"
	@python3 scripts/compare_lef.py --reference $(SLICE_PWR1_LEF_FROZEN) --candidate $(SLICE_PWR1_LEF)

slice-pwr1-lef-check-selftest:
	@echo "slice pwr1: abstract check self-test"
	@mkdir -p $(SLICE_PWR1_BUILD)/selftest
	@python3 scripts/compare_lef.py --move-pin-copy $(SLICE_PWR1_LEF_FROZEN) \
		--out $(SLICE_PWR1_BUILD)/selftest/avc_slice_moved_pin.lef
	@python3 scripts/compare_lef.py --reference $(SLICE_PWR1_LEF_FROZEN) --candidate $(SLICE_PWR1_LEF_FROZEN) \
		> $(SLICE_PWR1_BUILD)/selftest/lef_same.log 2>&1 || \
		{ cat $(SLICE_PWR1_BUILD)/selftest/lef_same.log; echo "slice pwr1: the check fails on release 1.0's own abstract"; exit 1; }
	@python3 scripts/compare_lef.py --reference $(SLICE_PWR1_LEF_FROZEN) \
		--candidate $(SLICE_PWR1_BUILD)/selftest/avc_slice_moved_pin.lef \
		> $(SLICE_PWR1_BUILD)/selftest/lef_moved.log 2>&1; status=$$?; \
		cat $(SLICE_PWR1_BUILD)/selftest/lef_moved.log; \
		if [ $$status -eq 1 ]; then echo "slice pwr1: the check fails on a moved pin, as it must"; \
		else echo "slice pwr1: the check gave $$status on a moved pin, not 1"; exit 1; fi

.PHONY: slice-pwr1-synth slice-pwr1-floorplan slice-pwr1-pdn slice-pwr1-scan-swap slice-pwr1-global-place \
	slice-pwr1-scan-stitch slice-pwr1-place slice-pwr1-cts slice-pwr1-global-route \
	slice-pwr1-detail-route slice-pwr1-final slice-pwr1-memory-clocks slice-pwr1-gds slice-pwr1-image \
	slice-pwr1-check slice-pwr1-lef slice-pwr1-views slice-pwr1-lef-check slice-pwr1-lef-check-selftest
slice-pwr1-synth: $(SLICE_PWR1_NETLIST)
slice-pwr1-floorplan: $(SLICE_PWR1_BUILD)/1_floorplan.odb
slice-pwr1-pdn: $(SLICE_PWR1_BUILD)/2_pdn.odb
slice-pwr1-scan-swap: $(SLICE_PWR1_BUILD)/3_scan_swap.odb
slice-pwr1-global-place: $(SLICE_PWR1_BUILD)/4_global_place.odb
slice-pwr1-scan-stitch: $(SLICE_PWR1_BUILD)/5_scan_stitch.odb
slice-pwr1-place: $(SLICE_PWR1_BUILD)/6_place.odb
slice-pwr1-cts: $(SLICE_PWR1_BUILD)/7_cts.odb
slice-pwr1-global-route: $(SLICE_PWR1_BUILD)/8_global_route.odb
slice-pwr1-detail-route: $(SLICE_PWR1_BUILD)/9_detail_route.odb
slice-pwr1-final: $(SLICE_PWR1_BUILD)/10_final.odb
slice-pwr1-memory-clocks: $(SLICE_PWR1_BUILD)/reports/final_memory_clocks.rpt
slice-pwr1-gds: $(SLICE_PWR1_FINAL)/avc_slice.gds
slice-pwr1-image: doc/images/avc_slice_pwr1_routed.png
slice-pwr1-check: $(SLICE_PWR1_BUILD)/reports/check_6_place.rpt
slice-pwr1-lef: $(SLICE_PWR1_LEF)
slice-pwr1-views: slice-pwr1-lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_PWR1_BUILD)/views/avc_slice_$(corner).lib)

TARGETS += slice-pwr1-synth slice-pwr1-floorplan slice-pwr1-pdn slice-pwr1-scan-swap slice-pwr1-global-place \
	slice-pwr1-scan-stitch slice-pwr1-place slice-pwr1-cts slice-pwr1-global-route \
	slice-pwr1-detail-route slice-pwr1-final slice-pwr1-memory-clocks slice-pwr1-gds slice-pwr1-image \
	slice-pwr1-check slice-pwr1-lef slice-pwr1-views slice-pwr1-lef-check slice-pwr1-lef-check-selftest

# Enable paths of the clock gates, on the sign-off run's routed netlist and parasitics:
# the memory gates beside the paths into the memories' ce_in (report only)
SLICE_PWR1_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_slice_pwr1
SLICE_PWR1_CHECKS := $(SLICE_PWR1_BUILD)/checks

.PHONY: slice-pwr1-gate-paths
slice-pwr1-gate-paths:
	@for corner in SS FF; do \
		echo "slice pwr1: clock gate enable paths at $$corner"; \
		mkdir -p $(SLICE_PWR1_CHECKS); \
		FLAT_OUT=$(SLICE_PWR1_CHECKS)/gate_enable_$$corner.txt FLAT_CORNER=$$corner TIMING_THREADS=$(SLICE_PWR1_THREADS) \
			GATE_NETLIST=$(SLICE_PWR1_SIGNOFF_OUT)/layout/final.v GATE_SPEF=$(SLICE_PWR1_SIGNOFF_OUT)/parasitics/$$corner.spef \
			$(call PNR_SCRIPT,$(SLICE_PWR1_THREADS)) scripts/gate_enable_paths.tcl > $(SLICE_PWR1_CHECKS)/gate_enable_$$corner.log 2>&1 || \
			{ tail -n 5 $(SLICE_PWR1_CHECKS)/gate_enable_$$corner.log; exit 1; }; \
		grep "^memory" $(SLICE_PWR1_CHECKS)/gate_enable_$$corner.txt | tr '\t' ' '; \
	done

TARGETS += slice-pwr1-gate-paths
