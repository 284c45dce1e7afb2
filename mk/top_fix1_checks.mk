# Project checks on the release 1.3 top

FIX1_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_top_fix1
FIX1_SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_slice_fix1
FIX1_CHECKS := $(FIX1_TOP_BUILD)/checks
FIX1_ID := 0x41564302
FIX1_SLICE_NETLIST := $(FIX1_SLICE_DIR)/synth/avc_slice.v
FIX1_SLICE_SCAN := $(FIX1_SLICE_DIR)/final/avc_slice.v
FIX1_TOP_SCAN := $(FIX1_TOP_BUILD)/final/avc_top.v

# Timing across both levels on the sign-off outputs of the release 1.3 slice and top
FIX1_TIMING = $(MAKE) --no-print-directory TIMING_DATA=signoff \
	TIMING_SLICE_OUT=$(FIX1_SLICE_SIGNOFF_OUT) TIMING_TOP_OUT=$(FIX1_SIGNOFF_OUT) \
	TIMING_SLICE_LEF=$(FIX1_SLICE_LEF) TIMING_SLICE_FLOORPLAN=$(FIX1_SLICE_DIR)/reports/floorplan.rpt \
	TIMING_BUILD=$(FIX1_CHECKS)/timing TIMING_REPORTS=$(FIX1_CHECKS)/reports \
	TIMING_LABEL="the release 1.3 top of $(FIX1_SIGNOFF_OUT) and the release 1.3 slice of $(FIX1_SLICE_SIGNOFF_OUT), with extracted parasitics"

.PHONY: fix1-flat-timing fix1-slice-budgets fix1-clock-skew fix1-design-targets fix1-margin-paths
fix1-flat-timing:
	@$(FIX1_TIMING) flat-timing

fix1-slice-budgets:
	@$(FIX1_TIMING) slice-budgets

fix1-clock-skew:
	@$(FIX1_TIMING) clock-skew

fix1-design-targets:
	@$(FIX1_TIMING) design-targets

fix1-margin-paths:
	@$(FIX1_TIMING) margin-paths

TARGETS += fix1-flat-timing fix1-slice-budgets fix1-clock-skew fix1-design-targets fix1-margin-paths

# Scan tables of release 1.3. The slice's round-robin register adds 24 flops, and its layout
# stitches four chains of 1,398 and 1,399 flops at release 1.0's polarities. The top's ECO adds
# seven flops on clk to chain 8 and one inverter after them, so that chain keeps its polarity.
FIX1_SLICE_SCAN_TABLE := 0=1398,not-inverting 1=1399,inverting 2=1398,not-inverting 3=1399,inverting
FIX1_SCAN_TABLE := 0-7=5594,not-inverting 8=6733,inverting 9=163,inverting

# Scan shift through the routed slice, and through every chain of the routed top with
# that slice in all eight places
.PHONY: fix1-scan-shift-slice fix1-scan-shift
fix1-scan-shift-slice:
	@$(call dft_scan_shift,$(FIX1_CHECKS)/scan_slice,$(FIX1_SLICE_SCAN),$(DFT_SLICE_SHIFT) \
		$(addprefix --expect ,$(FIX1_SLICE_SCAN_TABLE)))

fix1-scan-shift:
	@$(call dft_scan_shift,$(FIX1_CHECKS)/scan_top,$(FIX1_TOP_SCAN),--macro $(FIX1_SLICE_SCAN) \
		$(DFT_TOP_SHIFT) $(addprefix --expect ,$(FIX1_SCAN_TABLE)))

# Four-state reset on the patched RTL and on the routed top with the synthesized slice
.PHONY: fix1-reset-x-rtl fix1-reset-x-netlist
fix1-reset-x-rtl: $(FIX1_SRC)/sources.sum
	@$(call dft_reset_x,$(FIX1_CHECKS)/reset_rtl,--design designs/avc_top_fix1.json --root . --id $(FIX1_ID))

fix1-reset-x-netlist: $(FIX1_TOP_SCAN) $(FIX1_SLICE_NETLIST)
	@$(call dft_reset_x,$(FIX1_CHECKS)/reset_netlist,--netlist $(FIX1_TOP_SCAN) \
		--macro $(FIX1_SLICE_NETLIST) --id $(FIX1_ID))

TARGETS += fix1-scan-shift-slice fix1-scan-shift fix1-reset-x-rtl fix1-reset-x-netlist

# Bad inputs: the release 1.3 netlist held to release 1.0's ID, a copy of the patched RTL
# whose clock gates stop in reset, the top held to release 1.2's scan table, and a copy of
# the slice with one flop of its chain 1 out of shift, alone and in the top
FIX1_OLD_ID_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_old_id,--netlist $(FIX1_TOP_SCAN) \
	--macro $(FIX1_SLICE_NETLIST) --id 0x41564301)
FIX1_GATE_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_clock_gate,--design designs/avc_top_fix1.json \
	--root $(DFT_CASES)/rtl_clock_gate --id $(FIX1_ID))
FIX1_OLD_TABLE_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_old_table,$(FIX1_TOP_SCAN),--macro $(FIX1_SLICE_SCAN) \
	$(DFT_TOP_SHIFT) $(addprefix --expect ,$(ECO_SCAN_TABLE)))
FIX1_SLICE_HOLD_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_slice_hold,$(DFT_CASES)/avc_slice_chain1_hold.v,\
	$(DFT_SLICE_SHIFT) $(addprefix --expect ,$(FIX1_SLICE_SCAN_TABLE)))
FIX1_TOP_HOLD_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_top_hold,$(FIX1_TOP_SCAN),\
	--macro $(DFT_CASES)/avc_slice_chain1_hold.v $(DFT_TOP_SHIFT) $(addprefix --expect ,$(FIX1_SCAN_TABLE)))

.PHONY: fix1-reset-x-selftest fix1-scan-selftest
fix1-reset-x-selftest fix1-scan-selftest: DFT_CASES := $(FIX1_CHECKS)/selftest

fix1-reset-x-selftest: $(FIX1_TOP_SCAN) $(FIX1_SLICE_NETLIST) $(FIX1_SRC)/sources.sum
	@rm -rf $(DFT_CASES)/rtl_clock_gate && mkdir -p $(DFT_CASES)/rtl_clock_gate/$(FIX1_SRC)
	@cp -r $(FIX1_SRC)/rtl $(DFT_CASES)/rtl_clock_gate/$(FIX1_SRC)/
	@patch -s -d $(DFT_CASES)/rtl_clock_gate/$(FIX1_SRC) -p1 < tests/cases/reset_x_clock_gate.patch
	$(call dft_expect_failure,reset_old_id,$(FIX1_OLD_ID_RUN),^0x040 .*FAIL  ID reads 41564302$(comma) not 41564301)
	$(call dft_expect_failure,reset_clock_gate,$(FIX1_GATE_RUN),^0x.*FAIL)
	@echo "selftest: the release 1.3 netlist fails against release 1.0's ID, the RTL with gates stopped in reset fails"

fix1-scan-selftest:
	@mkdir -p $(DFT_CASES)
	@python3 scripts/scan_shift.py --netlist $(FIX1_SLICE_SCAN) $(DFT_MODELS) --work $(DFT_CASES) \
		--fault hold --fault-chain 1 --fault-out $(DFT_CASES)/avc_slice_chain1_hold.v
	$(call dft_expect_failure,scan_old_table,$(FIX1_OLD_TABLE_RUN),^ +8 +6733 +6726 .*FAIL  \+7 flops)
	$(call dft_expect_failure,scan_slice_hold,$(FIX1_SLICE_HOLD_RUN),^ +1 +1399 +[0-9]+ +inverting +FAIL)
	$(call dft_expect_failure,scan_top_hold,$(FIX1_TOP_HOLD_RUN),^ +0 +5594 +[0-9]+ +not inverting +FAIL)
	@echo "selftest: every bad scan input rejected"

TARGETS += fix1-reset-x-selftest fix1-scan-selftest
