# Project checks on the release 1.4 top

FIX2_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_top_fix2
FIX2_SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/avc_slice_fix2
FIX2_CHECKS := $(FIX2_TOP_BUILD)/checks
FIX2_ID := 0x41564302
FIX2_SLICE_NETLIST := $(FIX2_SLICE_DIR)/synth/avc_slice.v
FIX2_SLICE_SCAN := $(FIX2_SLICE_DIR)/final/avc_slice.v
FIX2_TOP_SCAN := $(FIX2_TOP_BUILD)/final/avc_top.v

# Timing across both levels on the sign-off outputs of the release 1.4 slice and top
FIX2_TIMING = $(MAKE) --no-print-directory TIMING_DATA=signoff \
	TIMING_SLICE_OUT=$(FIX2_SLICE_SIGNOFF_OUT) TIMING_TOP_OUT=$(FIX2_SIGNOFF_OUT) \
	TIMING_SLICE_LEF=$(FIX2_SLICE_LEF) TIMING_SLICE_FLOORPLAN=$(FIX2_SLICE_DIR)/reports/floorplan.rpt \
	TIMING_BUILD=$(FIX2_CHECKS)/timing TIMING_REPORTS=$(FIX2_CHECKS)/reports \
	TIMING_LABEL="the release 1.4 top of $(FIX2_SIGNOFF_OUT) and the release 1.4 slice of $(FIX2_SLICE_SIGNOFF_OUT), with extracted parasitics"

.PHONY: fix2-flat-timing fix2-slice-budgets fix2-clock-skew fix2-design-targets fix2-margin-paths
fix2-flat-timing:
	@$(FIX2_TIMING) flat-timing

fix2-slice-budgets:
	@$(FIX2_TIMING) slice-budgets

fix2-clock-skew:
	@$(FIX2_TIMING) clock-skew

fix2-design-targets:
	@$(FIX2_TIMING) design-targets

fix2-margin-paths:
	@$(FIX2_TIMING) margin-paths

TARGETS += fix2-flat-timing fix2-slice-budgets fix2-clock-skew fix2-design-targets fix2-margin-paths

# Scan tables of release 1.4. The slice's two round-robin registers add 48 flops, and its
# layout stitches four chains of 1,410 and 1,411 flops at release 1.0's polarities. The top
# is release 1.3's, so its own chains 8 and 9 keep release 1.3's lengths.
FIX2_SLICE_SCAN_TABLE := 0=1410,not-inverting 1=1411,inverting 2=1410,not-inverting 3=1411,inverting
FIX2_SCAN_TABLE := 0-7=5642,not-inverting 8=6733,inverting 9=163,inverting

# Scan shift through the routed slice, and through every chain of the routed top with
# that slice in all eight places
.PHONY: fix2-scan-shift-slice fix2-scan-shift
fix2-scan-shift-slice:
	@$(call dft_scan_shift,$(FIX2_CHECKS)/scan_slice,$(FIX2_SLICE_SCAN),$(DFT_SLICE_SHIFT) \
		$(addprefix --expect ,$(FIX2_SLICE_SCAN_TABLE)))

fix2-scan-shift:
	@$(call dft_scan_shift,$(FIX2_CHECKS)/scan_top,$(FIX2_TOP_SCAN),--macro $(FIX2_SLICE_SCAN) \
		$(DFT_TOP_SHIFT) $(addprefix --expect ,$(FIX2_SCAN_TABLE)))

# Four-state reset on the patched RTL and on the routed top with the synthesized slice
.PHONY: fix2-reset-x-rtl fix2-reset-x-netlist
fix2-reset-x-rtl: $(FIX2_SRC)/sources.sum
	@$(call dft_reset_x,$(FIX2_CHECKS)/reset_rtl,--design designs/avc_top_fix2.json --root . --id $(FIX2_ID))

fix2-reset-x-netlist: $(FIX2_TOP_SCAN) $(FIX2_SLICE_NETLIST)
	@$(call dft_reset_x,$(FIX2_CHECKS)/reset_netlist,--netlist $(FIX2_TOP_SCAN) \
		--macro $(FIX2_SLICE_NETLIST) --id $(FIX2_ID))

TARGETS += fix2-scan-shift-slice fix2-scan-shift fix2-reset-x-rtl fix2-reset-x-netlist

# Bad inputs: the release 1.4 netlist held to release 1.0's ID, a copy of the patched RTL
# whose clock gates stop in reset, the top held to release 1.3's scan table, and a copy of
# the slice with one flop of its chain 1 out of shift, alone and in the top
FIX2_OLD_ID_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_old_id,--netlist $(FIX2_TOP_SCAN) \
	--macro $(FIX2_SLICE_NETLIST) --id 0x41564301)
FIX2_GATE_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_clock_gate,--design designs/avc_top_fix2.json \
	--root $(DFT_CASES)/rtl_clock_gate --id $(FIX2_ID))
FIX2_OLD_TABLE_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_old_table,$(FIX2_TOP_SCAN),--macro $(FIX2_SLICE_SCAN) \
	$(DFT_TOP_SHIFT) $(addprefix --expect ,$(FIX1_SCAN_TABLE)))
FIX2_SLICE_HOLD_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_slice_hold,$(DFT_CASES)/avc_slice_chain1_hold.v,\
	$(DFT_SLICE_SHIFT) $(addprefix --expect ,$(FIX2_SLICE_SCAN_TABLE)))
FIX2_TOP_HOLD_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_top_hold,$(FIX2_TOP_SCAN),\
	--macro $(DFT_CASES)/avc_slice_chain1_hold.v $(DFT_TOP_SHIFT) $(addprefix --expect ,$(FIX2_SCAN_TABLE)))

.PHONY: fix2-reset-x-selftest fix2-scan-selftest
fix2-reset-x-selftest fix2-scan-selftest: DFT_CASES := $(FIX2_CHECKS)/selftest

fix2-reset-x-selftest: $(FIX2_TOP_SCAN) $(FIX2_SLICE_NETLIST) $(FIX2_SRC)/sources.sum
	@rm -rf $(DFT_CASES)/rtl_clock_gate && mkdir -p $(DFT_CASES)/rtl_clock_gate/$(FIX2_SRC)
	@cp -r $(FIX2_SRC)/rtl $(DFT_CASES)/rtl_clock_gate/$(FIX2_SRC)/
	@patch -s -d $(DFT_CASES)/rtl_clock_gate/$(FIX2_SRC) -p1 < tests/cases/reset_x_clock_gate.patch
	$(call dft_expect_failure,reset_old_id,$(FIX2_OLD_ID_RUN),^0x040 .*FAIL  ID reads 41564302$(comma) not 41564301)
	$(call dft_expect_failure,reset_clock_gate,$(FIX2_GATE_RUN),^0x.*FAIL)
	@echo "selftest: the release 1.4 netlist fails against release 1.0's ID, the RTL with gates stopped in reset fails"

fix2-scan-selftest:
	@mkdir -p $(DFT_CASES)
	@python3 scripts/scan_shift.py --netlist $(FIX2_SLICE_SCAN) $(DFT_MODELS) --work $(DFT_CASES) \
		--fault hold --fault-chain 1 --fault-out $(DFT_CASES)/avc_slice_chain1_hold.v
	$(call dft_expect_failure,scan_old_table,$(FIX2_OLD_TABLE_RUN),^ +0 +5642 +5594 .*FAIL  \+48 flops)
	$(call dft_expect_failure,scan_slice_hold,$(FIX2_SLICE_HOLD_RUN),^ +1 +1411 +[0-9]+ +inverting +FAIL)
	$(call dft_expect_failure,scan_top_hold,$(FIX2_TOP_HOLD_RUN),^ +0 +5642 +[0-9]+ +not inverting +FAIL)
	@echo "selftest: every bad scan input rejected"

TARGETS += fix2-reset-x-selftest fix2-scan-selftest
