# Project checks on the release 1.2 top

PWR1_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_top_pwr1
PWR1_SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_slice_pwr1
PWR1_CHECKS := $(PWR1_TOP_BUILD)/checks
PWR1_ID := 0x41564302
PWR1_SLICE_NETLIST := $(PWR1_SLICE_DIR)/synth/avc_slice.v
PWR1_SLICE_SCAN := $(PWR1_SLICE_DIR)/final/avc_slice.v
PWR1_TOP_SCAN := $(PWR1_TOP_BUILD)/final/avc_top.v

# Timing across both levels on the sign-off outputs of the release 1.2 slice and top
PWR1_TIMING = $(MAKE) --no-print-directory TIMING_DATA=signoff \
	TIMING_SLICE_OUT=$(PWR1_SLICE_SIGNOFF_OUT) TIMING_TOP_OUT=$(PWR1_SIGNOFF_OUT) \
	TIMING_SLICE_LEF=$(PWR1_SLICE_LEF) TIMING_SLICE_FLOORPLAN=$(PWR1_SLICE_DIR)/reports/floorplan.rpt \
	TIMING_BUILD=$(PWR1_CHECKS)/timing TIMING_REPORTS=$(PWR1_CHECKS)/reports \
	TIMING_LABEL="the release 1.2 top of $(PWR1_SIGNOFF_OUT) and the release 1.2 slice of $(PWR1_SLICE_SIGNOFF_OUT), with extracted parasitics"

.PHONY: pwr1-flat-timing pwr1-slice-budgets pwr1-clock-skew pwr1-design-targets pwr1-margin-paths
pwr1-flat-timing:
	@$(PWR1_TIMING) flat-timing

pwr1-slice-budgets:
	@$(PWR1_TIMING) slice-budgets

pwr1-clock-skew:
	@$(PWR1_TIMING) clock-skew

pwr1-design-targets:
	@$(PWR1_TIMING) design-targets

pwr1-margin-paths:
	@$(PWR1_TIMING) margin-paths

TARGETS += pwr1-flat-timing pwr1-slice-budgets pwr1-clock-skew pwr1-design-targets pwr1-margin-paths

# Scan tables of release 1.2. The gated slice adds clock gates and no flop, and its layout
# stitches the same four chains of 1,392 and 1,393 flops at release 1.0's polarities, so
# the top keeps release 1.1's table.
PWR1_SLICE_SCAN_TABLE := 0=1392,not-inverting 1=1393,inverting 2=1392,not-inverting 3=1393,inverting
PWR1_SCAN_TABLE := $(ECO_SCAN_TABLE)

# Scan shift through the routed slice, and through every chain of the routed top with
# that slice in all eight places
.PHONY: pwr1-scan-shift-slice pwr1-scan-shift
pwr1-scan-shift-slice:
	@$(call dft_scan_shift,$(PWR1_CHECKS)/scan_slice,$(PWR1_SLICE_SCAN),$(DFT_SLICE_SHIFT) \
		$(addprefix --expect ,$(PWR1_SLICE_SCAN_TABLE)))

pwr1-scan-shift:
	@$(call dft_scan_shift,$(PWR1_CHECKS)/scan_top,$(PWR1_TOP_SCAN),--macro $(PWR1_SLICE_SCAN) \
		$(DFT_TOP_SHIFT) $(addprefix --expect ,$(PWR1_SCAN_TABLE)))

# Four-state reset on the patched RTL and on the routed top with the synthesized slice
.PHONY: pwr1-reset-x-rtl pwr1-reset-x-netlist
pwr1-reset-x-rtl: $(PWR1_SRC)/sources.sum
	@$(call dft_reset_x,$(PWR1_CHECKS)/reset_rtl,--design designs/avc_top_pwr1.json --root . --id $(PWR1_ID))

pwr1-reset-x-netlist: $(PWR1_TOP_SCAN) $(PWR1_SLICE_NETLIST)
	@$(call dft_reset_x,$(PWR1_CHECKS)/reset_netlist,--netlist $(PWR1_TOP_SCAN) \
		--macro $(PWR1_SLICE_NETLIST) --id $(PWR1_ID))

TARGETS += pwr1-scan-shift-slice pwr1-scan-shift pwr1-reset-x-rtl pwr1-reset-x-netlist

# Bad inputs: the release 1.2 netlist held to release 1.0's ID, a copy of the patched RTL
# whose clock gates stop in reset, the top held to release 1.0's scan table, and a copy of
# the slice with one flop of its chain 1 out of shift, alone and in the top
PWR1_OLD_ID_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_old_id,--netlist $(PWR1_TOP_SCAN) \
	--macro $(PWR1_SLICE_NETLIST) --id 0x41564301)
PWR1_GATE_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_clock_gate,--design designs/avc_top_pwr1.json \
	--root $(DFT_CASES)/rtl_clock_gate --id $(PWR1_ID))
PWR1_OLD_TABLE_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_old_table,$(PWR1_TOP_SCAN),--macro $(PWR1_SLICE_SCAN) \
	$(DFT_TOP_SHIFT) $(addprefix --expect ,$(RELEASE_1_0_SCAN_TABLE)))
PWR1_SLICE_HOLD_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_slice_hold,$(DFT_CASES)/avc_slice_chain1_hold.v,\
	$(DFT_SLICE_SHIFT) $(addprefix --expect ,$(PWR1_SLICE_SCAN_TABLE)))
PWR1_TOP_HOLD_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_top_hold,$(PWR1_TOP_SCAN),\
	--macro $(DFT_CASES)/avc_slice_chain1_hold.v $(DFT_TOP_SHIFT) $(addprefix --expect ,$(PWR1_SCAN_TABLE)))

.PHONY: pwr1-reset-x-selftest pwr1-scan-selftest
pwr1-reset-x-selftest pwr1-scan-selftest: DFT_CASES := $(PWR1_CHECKS)/selftest

pwr1-reset-x-selftest: $(PWR1_TOP_SCAN) $(PWR1_SLICE_NETLIST) $(PWR1_SRC)/sources.sum
	@rm -rf $(DFT_CASES)/rtl_clock_gate && mkdir -p $(DFT_CASES)/rtl_clock_gate/$(PWR1_SRC)
	@cp -r $(PWR1_SRC)/rtl $(DFT_CASES)/rtl_clock_gate/$(PWR1_SRC)/
	@patch -s -d $(DFT_CASES)/rtl_clock_gate/$(PWR1_SRC) -p1 < tests/cases/reset_x_clock_gate.patch
	$(call dft_expect_failure,reset_old_id,$(PWR1_OLD_ID_RUN),^0x040 .*FAIL  ID reads 41564302$(comma) not 41564301)
	$(call dft_expect_failure,reset_clock_gate,$(PWR1_GATE_RUN),^0x.*FAIL)
	@echo "selftest: the release 1.2 netlist fails against release 1.0's ID, the RTL with gates stopped in reset fails"

pwr1-scan-selftest:
	@mkdir -p $(DFT_CASES)
	@python3 scripts/scan_shift.py --netlist $(PWR1_SLICE_SCAN) $(DFT_MODELS) --work $(DFT_CASES) \
		--fault hold --fault-chain 1 --fault-out $(DFT_CASES)/avc_slice_chain1_hold.v
	$(call dft_expect_failure,scan_old_table,$(PWR1_OLD_TABLE_RUN),^ +9 +163 +161 .*FAIL  \+2 flops)
	$(call dft_expect_failure,scan_slice_hold,$(PWR1_SLICE_HOLD_RUN),^ +1 +1393 +[0-9]+ +inverting +FAIL)
	$(call dft_expect_failure,scan_top_hold,$(PWR1_TOP_HOLD_RUN),^ +0 +5570 +[0-9]+ +not inverting +FAIL)
	@echo "selftest: every bad scan input rejected"

TARGETS += pwr1-reset-x-selftest pwr1-scan-selftest
