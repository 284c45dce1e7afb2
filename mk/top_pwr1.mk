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

# The routed top against release 1.1's: netlist and DEF equal unless the repair stage
# changed cells
.PHONY: top-pwr1-repair top-pwr1-final top-pwr1-gds top-pwr1-compare
top-pwr1-repair: $(PWR1_TOP_BUILD)/5_repair.odb
top-pwr1-final: $(PWR1_TOP_FINAL)
top-pwr1-gds: $(PWR1_TOP_BUILD)/final/avc_top.gds
top-pwr1-compare: $(PWR1_TOP_FINAL)
	@for file in avc_top.def avc_top.v; do \
		if cmp -s $(ECO_BUILD)/final/$$file $(PWR1_TOP_BUILD)/final/$$file; then \
			echo "avc_top pwr1: $$file equals release 1.1's"; \
		else \
			echo "avc_top pwr1: $$file differs from release 1.1's"; \
		fi; \
	done

TARGETS += top-pwr1-repair top-pwr1-final top-pwr1-gds top-pwr1-compare
