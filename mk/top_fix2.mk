# Release 1.4: release 1.3's routed top with the release 1.4 slice in all eight places

FIX2_TOP_BUILD := $(BUILD)/avc_top_fix2
FIX2_SLICE_DIR := $(BUILD)/avc_slice_fix2
FIX2_SLICE_LEF := $(FIX2_SLICE_DIR)/views/avc_slice.lef
FIX2_SLICE_LIB_SLOW := $(FIX2_SLICE_DIR)/views/avc_slice_ss.lib
FIX2_SLICE_LIB_FAST := $(FIX2_SLICE_DIR)/views/avc_slice_ff.lib
FIX2_SLICE_GDS := $(FIX2_SLICE_DIR)/final/avc_slice.gds
FIX2_SLICE_CLOCK_REPORT := $(FIX2_SLICE_DIR)/reports/final_clock.rpt
FIX2_START := $(FIX1_TOP_BUILD)/5_repair.odb
fix2_top_stamps = $(patsubst %,$(FIX2_TOP_BUILD)/stamps/%.sha256,$(1))

.SECONDARY: $(FIX2_SLICE_LEF) $(FIX2_SLICE_LIB_SLOW) $(FIX2_SLICE_LIB_FAST) $(FIX2_SLICE_GDS) $(FIX2_SLICE_CLOCK_REPORT)

$(FIX2_TOP_BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# Run one stage on release 1.3's database with the release 1.4 slice views. New cells of a
# repair take the prefix eco3, after release 1.1's eco1 and release 1.3's eco2.
define fix2_top_stage
	@mkdir -p $(FIX2_TOP_BUILD)/logs
	@echo "avc_top fix2: $(1)"
	@TOP_BUILD=$(abspath $(FIX2_TOP_BUILD)) SLICE_LEF=$(abspath $(FIX2_SLICE_LEF)) \
		SLICE_LIB_SLOW=$(abspath $(FIX2_SLICE_LIB_SLOW)) SLICE_LIB_FAST=$(abspath $(FIX2_SLICE_LIB_FAST)) \
		SLICE_CLOCK_REPORT=$(abspath $(FIX2_SLICE_CLOCK_REPORT)) ECO_PREFIX=eco3 \
		THREADS=$(TOP_THREADS) \
		$(call PNR_SCRIPT,$(TOP_THREADS)) $(TOP_FLOW)/$(1).tcl \
		> $(FIX2_TOP_BUILD)/logs/$(2).log 2>&1 || \
		{ tail -n 30 $(FIX2_TOP_BUILD)/logs/$(2).log; rm -f $(FIX2_TOP_BUILD)/$(2).odb; exit 1; }
endef

FIX2_TOP_SETTINGS := $(TOP_SETTINGS) $(TOP_FLOW)/reports.tcl $(TOP_FLOW)/eco.tcl $(TOP_SDC) \
	$(FIX2_SLICE_LEF) $(FIX2_SLICE_LIB_SLOW) $(FIX2_SLICE_LIB_FAST)

# Start from release 1.3's repaired database, before its fill
$(FIX2_TOP_BUILD)/0_start.odb: $(call fix2_top_stamps,$(FIX2_START))
	@mkdir -p $(@D)
	cp $(FIX2_START) $@

$(FIX2_TOP_BUILD)/5_repair.odb: $(call fix2_top_stamps,$(TOP_FLOW)/fix2_repair.tcl $(FIX2_TOP_SETTINGS) $(FIX2_TOP_BUILD)/0_start.odb)
	$(call fix2_top_stage,fix2_repair,5_repair)

# Fill and the final database as release 1.3's final stage does
FIX2_TOP_FINAL := $(FIX2_TOP_BUILD)/final/avc_top.odb $(FIX2_TOP_BUILD)/final/avc_top.def $(FIX2_TOP_BUILD)/final/avc_top.v
$(FIX2_TOP_FINAL) &: $(call fix2_top_stamps,$(TOP_FLOW)/eco_final.tcl $(FIX2_TOP_SETTINGS) $(FIX2_TOP_BUILD)/5_repair.odb)
	$(call fix2_top_stage,eco_final,6_final)

# GDS with the release 1.4 slice merged in all eight places
$(FIX2_TOP_BUILD)/final/avc_top.gds: $(call fix2_top_stamps,scripts/stream_gds.py $(FIX2_TOP_BUILD)/final/avc_top.def \
		$(FIX2_SLICE_LEF) $(FIX2_SLICE_GDS))
	@echo "avc_top fix2: GDS with the slices merged"
	@$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(FIX2_TOP_BUILD)/final/avc_top.def --top avc_top \
		--lyt $(TOP_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS) $(FIX2_SLICE_LEF)) \
		$(addprefix --gds ,$(TOP_CELL_GDS)) --block avc_slice=$(FIX2_SLICE_GDS) \
		--allow-empty fakeram_256x128 --out $@ > $(FIX2_TOP_BUILD)/logs/7_gds.log 2>&1 || \
		{ cat $(FIX2_TOP_BUILD)/logs/7_gds.log; exit 1; }

.PHONY: top-fix2-repair top-fix2-final top-fix2-gds
top-fix2-repair: $(FIX2_TOP_BUILD)/5_repair.odb
top-fix2-final: $(FIX2_TOP_FINAL)
top-fix2-gds: $(FIX2_TOP_BUILD)/final/avc_top.gds

TARGETS += top-fix2-repair top-fix2-final top-fix2-gds

# The routed top against release 1.3's: with nothing to repair, the DEF and the netlist must
# equal release 1.3's byte for byte
FIX2_COMPARE_START ?= $(FIX1_TOP_BUILD)/final
FIX2_COMPARE_FINAL ?= $(FIX2_TOP_BUILD)/final
.PHONY: top-fix2-compare top-fix2-compare-selftest
top-fix2-compare:
	@failed=0; \
	for file in avc_top.def avc_top.v; do \
		if cmp -s $(FIX2_COMPARE_START)/$$file $(FIX2_COMPARE_FINAL)/$$file; then \
			echo "avc_top fix2: $$file equals release 1.3's: no cell added, moved or removed, no net rerouted"; \
		else \
			echo "avc_top fix2: $$file differs from release 1.3's"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# Bad input: a copy of the final layout with one component moved by one site
FIX2_COMPARE_CASE := $(FIX2_TOP_BUILD)/compare_selftest
top-fix2-compare-selftest: $(FIX2_TOP_FINAL)
	@rm -rf $(FIX2_COMPARE_CASE) && mkdir -p $(FIX2_COMPARE_CASE)
	@cp $(FIX2_TOP_BUILD)/final/avc_top.v $(FIX2_COMPARE_CASE)/
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r'PLACED \( (\d+) ', lambda m: 'PLACED ( %d ' % (int(m.group(1)) + 54), text, count=1); \
		assert moved != text; open(sys.argv[2], 'w').write(moved)" \
		$(FIX2_TOP_BUILD)/final/avc_top.def $(FIX2_COMPARE_CASE)/avc_top.def
	@if $(MAKE) --no-print-directory top-fix2-compare FIX2_COMPARE_FINAL=$(FIX2_COMPARE_CASE) > $(FIX2_COMPARE_CASE)/check.log 2>&1; then \
		echo "selftest: FAIL, a moved cell passed the comparison"; exit 1; fi
	@grep -q "avc_top.def differs" $(FIX2_COMPARE_CASE)/check.log || { cat $(FIX2_COMPARE_CASE)/check.log; exit 1; }
	@echo "selftest: the comparison fails on a DEF with one cell moved by one site"

TARGETS += top-fix2-compare top-fix2-compare-selftest
