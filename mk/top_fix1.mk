# Release 1.3: the repairs as a functional ECO of release 1.2's routed top, with the
# release 1.3 slice in all eight places

FIX1_TOP_BUILD := $(BUILD)/avc_top_fix1
FIX1_SLICE_DIR := $(BUILD)/avc_slice_fix1
FIX1_SLICE_LEF := $(FIX1_SLICE_DIR)/views/avc_slice.lef
FIX1_SLICE_LIB_SLOW := $(FIX1_SLICE_DIR)/views/avc_slice_ss.lib
FIX1_SLICE_LIB_FAST := $(FIX1_SLICE_DIR)/views/avc_slice_ff.lib
FIX1_SLICE_GDS := $(FIX1_SLICE_DIR)/final/avc_slice.gds
FIX1_SLICE_CLOCK_REPORT := $(FIX1_SLICE_DIR)/reports/final_clock.rpt
FIX1_TOP_RTL = $(patsubst rtl/%,$(FIX1_SRC)/rtl/%,$(TOP_RTL))
FIX1_START := $(BUILD)/avc_top_pwr1/final/avc_top.odb
FIX1_START_NETLIST := $(BUILD)/avc_top_pwr1/final/avc_top.v
fix1_top_stamps = $(patsubst %,$(FIX1_TOP_BUILD)/stamps/%.sha256,$(1))

.SECONDARY: $(FIX1_SLICE_LEF) $(FIX1_SLICE_LIB_SLOW) $(FIX1_SLICE_LIB_FAST) $(FIX1_SLICE_GDS) $(FIX1_SLICE_CLOCK_REPORT)

$(FIX1_TOP_BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

$(FIX1_TOP_RTL): $(FIX1_SRC)/sources.sum ;

# Synthesis of the repaired top, as release 1.0's, against the release 1.3 slice
$(FIX1_TOP_BUILD)/synth/avc_top.v: $(call fix1_top_stamps,$(FIX1_TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/common/platform.tcl $(FIX1_SLICE_LIB_SLOW))
	@mkdir -p $(FIX1_TOP_BUILD)/logs
	@echo "avc_top fix1: synthesis of the repaired RTL"
	@$(SYNTH) tools/synth.tcl top=avc_top out=$(FIX1_TOP_BUILD)/synth sdc=$(TOP_SDC) \
		"rtl=$(FIX1_TOP_RTL)" blackbox=avc_slice lib=$(FIX1_SLICE_LIB_SLOW) \
		"resets=rst_n apb_presetn" threads=$(TOP_THREADS) \
		> $(FIX1_TOP_BUILD)/logs/0_synth.log 2>&1 || \
		{ tail -n 30 $(FIX1_TOP_BUILD)/logs/0_synth.log; rm -f $@; exit 1; }

# The cones whose function changed against release 1.2's routed netlist. New registers
# join the clock of the register named beside them.
FIX1_LIBERTY = $(shell echo 'source flow/common/platform.tcl; puts [corner_libs SS]' | tclsh) $(FIX1_SLICE_LIB_SLOW)
FIX1_SIBLINGS := 'u_table_reader.fetch_sent_q$$_DFF_P_=u_miss_arbiter.out_valid_q$$_DFFE_PP_' \
	$(foreach bit,0 1 2 3 4 5,'u_table_reader.outstanding_q[$(bit)]$$_DFF_P_=u_table_reader.return_valid_q$$_DFF_P_')

$(FIX1_TOP_BUILD)/patch.tcl $(FIX1_TOP_BUILD)/patch.json &: $(call fix1_top_stamps,scripts/eco_cones.py scripts/netlist.py \
		$(FIX1_TOP_BUILD)/synth/avc_top.v $(FIX1_START_NETLIST))
	@mkdir -p $(FIX1_TOP_BUILD)/reports
	@echo "avc_top fix1: changed cones"
	@python3 scripts/eco_cones.py --new $(FIX1_TOP_BUILD)/synth/avc_top.v --routed $(FIX1_START_NETLIST) \
		--top avc_top $(addprefix --liberty ,$(FIX1_LIBERTY)) --held scan_en --held test_mode \
		--inserted 'scan_out*' $(addprefix --clock-sibling ,$(FIX1_SIBLINGS)) --prefix eco2 \
		--same-register '$$_DFF_P_=$$_DFFE_PP_' \
		--json $(FIX1_TOP_BUILD)/patch.json --tcl $(FIX1_TOP_BUILD)/patch.tcl --report $(FIX1_TOP_BUILD)/reports/eco_cones.txt \
		> $(FIX1_TOP_BUILD)/logs/0_cones.log 2>&1 || { cat $(FIX1_TOP_BUILD)/logs/0_cones.log; rm -f $(FIX1_TOP_BUILD)/patch.tcl; exit 1; }

# Layout stages of the ECO, each from the database of the one before
define fix1_top_stage
	@mkdir -p $(FIX1_TOP_BUILD)/logs
	@echo "avc_top fix1: $(1)"
	@TOP_BUILD=$(abspath $(FIX1_TOP_BUILD)) SLICE_LEF=$(abspath $(FIX1_SLICE_LEF)) \
		SLICE_LIB_SLOW=$(abspath $(FIX1_SLICE_LIB_SLOW)) SLICE_LIB_FAST=$(abspath $(FIX1_SLICE_LIB_FAST)) \
		SLICE_CLOCK_REPORT=$(abspath $(FIX1_SLICE_CLOCK_REPORT)) ECO_PREFIX=eco2 \
		THREADS=$(TOP_THREADS) \
		$(call PNR_SCRIPT,$(TOP_THREADS)) $(TOP_FLOW)/$(1).tcl \
		> $(FIX1_TOP_BUILD)/logs/$(2).log 2>&1 || \
		{ tail -n 30 $(FIX1_TOP_BUILD)/logs/$(2).log; rm -f $(FIX1_TOP_BUILD)/$(2).odb; exit 1; }
endef

FIX1_TOP_SETTINGS := $(TOP_LATE) $(TOP_FLOW)/eco.tcl $(FIX1_SLICE_LEF) $(FIX1_SLICE_LIB_SLOW) $(FIX1_SLICE_LIB_FAST)

$(FIX1_TOP_BUILD)/0_start.odb: $(call fix1_top_stamps,$(FIX1_START))
	@mkdir -p $(@D)
	cp $(FIX1_START) $@

$(FIX1_TOP_BUILD)/1_patch.odb: $(call fix1_top_stamps,$(TOP_FLOW)/eco_patch.tcl $(FIX1_TOP_SETTINGS) $(FIX1_TOP_BUILD)/0_start.odb $(FIX1_TOP_BUILD)/patch.tcl)
	$(call fix1_top_stage,eco_patch,1_patch)

$(FIX1_TOP_BUILD)/2_place.odb: $(call fix1_top_stamps,$(TOP_FLOW)/eco_place.tcl $(FIX1_TOP_SETTINGS) $(FIX1_TOP_BUILD)/1_patch.odb)
	$(call fix1_top_stage,eco_place,2_place)

$(FIX1_TOP_BUILD)/3_scan.odb: $(call fix1_top_stamps,$(TOP_FLOW)/eco_scan.tcl $(FIX1_TOP_SETTINGS) $(FIX1_TOP_BUILD)/2_place.odb)
	$(call fix1_top_stage,eco_scan,3_scan)

$(FIX1_TOP_BUILD)/4_route.odb: $(call fix1_top_stamps,$(TOP_FLOW)/eco_route.tcl $(FIX1_TOP_SETTINGS) $(FIX1_TOP_BUILD)/3_scan.odb)
	$(call fix1_top_stage,eco_route,4_route)

$(FIX1_TOP_BUILD)/5_repair.odb: $(call fix1_top_stamps,$(TOP_FLOW)/fix1_repair.tcl $(FIX1_TOP_SETTINGS) $(FIX1_TOP_BUILD)/4_route.odb)
	$(call fix1_top_stage,fix1_repair,5_repair)

FIX1_TOP_FINAL := $(FIX1_TOP_BUILD)/final/avc_top.odb $(FIX1_TOP_BUILD)/final/avc_top.def $(FIX1_TOP_BUILD)/final/avc_top.v
$(FIX1_TOP_FINAL) &: $(call fix1_top_stamps,$(TOP_FLOW)/eco_final.tcl $(TOP_FLOW)/final.tcl $(FIX1_TOP_SETTINGS) $(FIX1_TOP_BUILD)/5_repair.odb)
	$(call fix1_top_stage,eco_final,6_final)

# GDS with the release 1.3 slice merged in all eight places
$(FIX1_TOP_BUILD)/final/avc_top.gds: $(call fix1_top_stamps,scripts/stream_gds.py $(FIX1_TOP_BUILD)/final/avc_top.def \
		$(FIX1_SLICE_LEF) $(FIX1_SLICE_GDS))
	@echo "avc_top fix1: GDS with the slices merged"
	@$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(FIX1_TOP_BUILD)/final/avc_top.def --top avc_top \
		--lyt $(TOP_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS) $(FIX1_SLICE_LEF)) \
		$(addprefix --gds ,$(TOP_CELL_GDS)) --block avc_slice=$(FIX1_SLICE_GDS) \
		--allow-empty fakeram_256x128 --out $@ > $(FIX1_TOP_BUILD)/logs/7_gds.log 2>&1 || \
		{ cat $(FIX1_TOP_BUILD)/logs/7_gds.log; exit 1; }

.PHONY: top-fix1-synth top-fix1-cones top-fix1-patch top-fix1-place top-fix1-scan top-fix1-route \
	top-fix1-repair top-fix1-final top-fix1-gds
top-fix1-synth: $(FIX1_TOP_BUILD)/synth/avc_top.v
top-fix1-cones: $(FIX1_TOP_BUILD)/patch.tcl
top-fix1-patch: $(FIX1_TOP_BUILD)/1_patch.odb
top-fix1-place: $(FIX1_TOP_BUILD)/2_place.odb
top-fix1-scan: $(FIX1_TOP_BUILD)/3_scan.odb
top-fix1-route: $(FIX1_TOP_BUILD)/4_route.odb
top-fix1-repair: $(FIX1_TOP_BUILD)/5_repair.odb
top-fix1-final: $(FIX1_TOP_FINAL)
top-fix1-gds: $(FIX1_TOP_BUILD)/final/avc_top.gds

TARGETS += top-fix1-synth top-fix1-cones top-fix1-patch top-fix1-place top-fix1-scan top-fix1-route \
	top-fix1-repair top-fix1-final top-fix1-gds

# Picture of the part of the routed top that holds the new cells, highlighted
doc/images/avc_top_fix1_cells.png: $(call fix1_top_stamps,scripts/eco_image.tcl $(FIX1_TOP_BUILD)/final/avc_top.def \
		$(FIX1_TOP_BUILD)/new_cells.txt)
	@mkdir -p $(@D)
	@IMAGE_LEFS="$(abspath $(TOP_LEFS) $(FIX1_SLICE_LEF))" IMAGE_DEF=$(FIX1_TOP_BUILD)/final/avc_top.def \
		IMAGE_CELLS=$(FIX1_TOP_BUILD)/new_cells.txt IMAGE_PNG=$@ IMAGE_WIDTH=360 IMAGE_MAX_BYTES=$(ECO_IMAGE_MAX_BYTES) \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -threads $(TOP_THREADS) -no_splash -gui scripts/eco_image.tcl \
		> $(FIX1_TOP_BUILD)/logs/8_image.log 2>&1 || { tail -n 20 $(FIX1_TOP_BUILD)/logs/8_image.log; rm -f $@; exit 1; }

.PHONY: top-fix1-image
top-fix1-image: doc/images/avc_top_fix1_cells.png

TARGETS += top-fix1-image
