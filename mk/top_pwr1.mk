# Release 1.2: release 1.1's routed top with the release 1.2 slice in all eight places

PWR1_TOP_BUILD := $(BUILD)/avc_top_pwr1
PWR1_SLICE_DIR := $(BUILD)/avc_slice_pwr1
PWR1_SLICE_LEF := $(PWR1_SLICE_DIR)/views/avc_slice.lef
PWR1_SLICE_LIB_SLOW := $(PWR1_SLICE_DIR)/views/avc_slice_ss.lib
PWR1_SLICE_LIB_FAST := $(PWR1_SLICE_DIR)/views/avc_slice_ff.lib
PWR1_SLICE_GDS := $(PWR1_SLICE_DIR)/final/avc_slice.gds
PWR1_SLICE_CLOCK_REPORT := $(PWR1_SLICE_DIR)/reports/final_clock.rpt
pwr1_top_stamps = $(patsubst %,$(PWR1_TOP_BUILD)/stamps/%.sha256,$(1))

.SECONDARY: $(PWR1_SLICE_LEF) $(PWR1_SLICE_LIB_SLOW) $(PWR1_SLICE_LIB_FAST) $(PWR1_SLICE_GDS) $(PWR1_SLICE_CLOCK_REPORT)

$(PWR1_TOP_BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# Run one stage on release 1.1's database with the release 1.2 slice views
define pwr1_top_stage
	@mkdir -p $(PWR1_TOP_BUILD)/logs
	@echo "avc_top pwr1: $(1)"
	@TOP_BUILD=$(abspath $(PWR1_TOP_BUILD)) SLICE_LEF=$(abspath $(PWR1_SLICE_LEF)) \
		SLICE_LIB_SLOW=$(abspath $(PWR1_SLICE_LIB_SLOW)) SLICE_LIB_FAST=$(abspath $(PWR1_SLICE_LIB_FAST)) \
		SLICE_CLOCK_REPORT=$(abspath $(PWR1_SLICE_CLOCK_REPORT)) \
		THREADS=$(TOP_THREADS) \
		$(call PNR_SCRIPT,$(TOP_THREADS)) $(TOP_FLOW)/$(1).tcl \
		> $(PWR1_TOP_BUILD)/logs/$(2).log 2>&1 || \
		{ tail -n 30 $(PWR1_TOP_BUILD)/logs/$(2).log; rm -f $(PWR1_TOP_BUILD)/$(2).odb; exit 1; }
endef

PWR1_TOP_SETTINGS := $(TOP_SETTINGS) $(TOP_FLOW)/reports.tcl $(TOP_FLOW)/eco.tcl $(TOP_SDC) \
	$(PWR1_SLICE_LEF) $(PWR1_SLICE_LIB_SLOW) $(PWR1_SLICE_LIB_FAST)

# Start from release 1.1's repaired database, before its fill
$(PWR1_TOP_BUILD)/0_start.odb: $(call pwr1_top_stamps,$(ECO_BUILD)/5_repair.odb)
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/5_repair.odb $@

$(PWR1_TOP_BUILD)/5_repair.odb: $(call pwr1_top_stamps,$(TOP_FLOW)/pwr1_repair.tcl $(PWR1_TOP_SETTINGS) $(PWR1_TOP_BUILD)/0_start.odb)
	$(call pwr1_top_stage,pwr1_repair,5_repair)

# Fill and the final database as release 1.1's final stage does
PWR1_TOP_FINAL := $(PWR1_TOP_BUILD)/final/avc_top.odb $(PWR1_TOP_BUILD)/final/avc_top.def $(PWR1_TOP_BUILD)/final/avc_top.v
$(PWR1_TOP_FINAL) &: $(call pwr1_top_stamps,$(TOP_FLOW)/eco_final.tcl $(PWR1_TOP_SETTINGS) $(PWR1_TOP_BUILD)/5_repair.odb)
	$(call pwr1_top_stage,eco_final,6_final)

# GDS with the release 1.2 slice merged in all eight places
$(PWR1_TOP_BUILD)/final/avc_top.gds: $(call pwr1_top_stamps,scripts/stream_gds.py $(PWR1_TOP_BUILD)/final/avc_top.def \
		$(PWR1_SLICE_LEF) $(PWR1_SLICE_GDS))
	@echo "avc_top pwr1: GDS with the slices merged"
	@$(LAYOUT_PYTHON) scripts/stream_gds.py --def $(PWR1_TOP_BUILD)/final/avc_top.def --top avc_top \
		--lyt $(TOP_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS) $(PWR1_SLICE_LEF)) \
		$(addprefix --gds ,$(TOP_CELL_GDS)) --block avc_slice=$(PWR1_SLICE_GDS) \
		--allow-empty fakeram_256x128 --out $@ > $(PWR1_TOP_BUILD)/logs/7_gds.log 2>&1 || \
		{ cat $(PWR1_TOP_BUILD)/logs/7_gds.log; exit 1; }

# The routed top against release 1.1's: with nothing to repair, the DEF and the netlist must
# equal release 1.1's byte for byte. The sign-off command's frozen check refuses a start that
# equals the final layout, so this comparison stands in for it then.
PWR1_COMPARE_START ?= $(ECO_BUILD)/final
PWR1_COMPARE_FINAL ?= $(PWR1_TOP_BUILD)/final
.PHONY: top-pwr1-repair top-pwr1-final top-pwr1-gds top-pwr1-compare top-pwr1-compare-selftest
top-pwr1-repair: $(PWR1_TOP_BUILD)/5_repair.odb
top-pwr1-final: $(PWR1_TOP_FINAL)
top-pwr1-gds: $(PWR1_TOP_BUILD)/final/avc_top.gds
top-pwr1-compare:
	@failed=0; \
	for file in avc_top.def avc_top.v; do \
		if cmp -s $(PWR1_COMPARE_START)/$$file $(PWR1_COMPARE_FINAL)/$$file; then \
			echo "avc_top pwr1: $$file equals release 1.1's: no cell added, moved or removed, no net rerouted"; \
		else \
			echo "avc_top pwr1: $$file differs from release 1.1's"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# Bad input: a copy of the final layout with one component moved by one site
PWR1_COMPARE_CASE := $(PWR1_TOP_BUILD)/compare_selftest
top-pwr1-compare-selftest: $(PWR1_TOP_FINAL)
	@rm -rf $(PWR1_COMPARE_CASE) && mkdir -p $(PWR1_COMPARE_CASE)
	@cp $(PWR1_TOP_BUILD)/final/avc_top.v $(PWR1_COMPARE_CASE)/
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.sub(r'PLACED \( (\d+) ', lambda m: 'PLACED ( %d ' % (int(m.group(1)) + 54), text, count=1); \
		assert moved != text; open(sys.argv[2], 'w').write(moved)" \
		$(PWR1_TOP_BUILD)/final/avc_top.def $(PWR1_COMPARE_CASE)/avc_top.def
	@if $(MAKE) --no-print-directory top-pwr1-compare PWR1_COMPARE_FINAL=$(PWR1_COMPARE_CASE) > $(PWR1_COMPARE_CASE)/check.log 2>&1; then \
		echo "selftest: FAIL, a moved cell passed the comparison"; exit 1; fi
	@grep -q "avc_top.def differs" $(PWR1_COMPARE_CASE)/check.log || { cat $(PWR1_COMPARE_CASE)/check.log; exit 1; }
	@echo "selftest: the comparison fails on a DEF with one cell moved by one site"

TARGETS += top-pwr1-repair top-pwr1-final top-pwr1-gds top-pwr1-compare top-pwr1-compare-selftest
