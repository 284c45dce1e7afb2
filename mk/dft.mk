# Scan shift and four-state reset simulations


DFT_BUILD := $(BUILD)/dft
DFT_CASES := $(DFT_BUILD)/selftest
DFT_SLICE := $(or $(SLICE_BUILD),$(BUILD)/avc_slice)
DFT_TOP := $(or $(TOP_BUILD),$(BUILD)/avc_top)
DFT_CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
DFT_MODELS := --cell-models $(DFT_CELL_MODELS) --extra tb/cells/fakeram_256x128.v

# Netlists with stitched chains: the placed slice, with its port buffers, and the placed top
DFT_SLICE_SCAN := $(DFT_SLICE)/6_place.v
DFT_TOP_SCAN := $(DFT_TOP)/7_place.v

# Shift mode: test mode and scan enable high, resets released, both clocks at the shift period
DFT_SLICE_SHIFT := --clock clk --hold rst_n=1 --hold test_mode=1 --hold scan_en=1
DFT_TOP_SHIFT := --clock clk --clock apb_pclk --hold rst_n=1 --hold apb_presetn=1 \
	--hold test_mode=1 --hold scan_en=1

# One scan shift run: work folder, netlist, options
dft_scan_shift = mkdir -p $(1) && python3 scripts/scan_shift.py --work $(1) --netlist $(2) $(3) $(DFT_MODELS) \
	--simulate "$(call SIM_FOUR_STATE,$(abspath $(1))/files.f,scan_shift_tb)"

# One reset run: work folder, sources
dft_reset_x = mkdir -p $(1) && python3 scripts/reset_x_check.py --work $(1) $(2) --bench tb/reset_x_tb.sv \
	$(DFT_MODELS) --simulate "$(call SIM_FOUR_STATE,$(abspath $(1))/files.f,reset_x_tb)"

# A run on a bad input, which must end in a failed check (exit 1) with a report
# line that matches the pattern: name, command, pattern
define dft_expect_failure
	@echo "selftest: $(1), which must fail"
	@mkdir -p $(DFT_CASES)
	@{ $(2); echo "selftest exit $$?"; } 2>&1 | tee $(DFT_CASES)/$(1).txt
	@if ! grep -qx "selftest exit 1" $(DFT_CASES)/$(1).txt || ! grep -Eq '$(3)' $(DFT_CASES)/$(1).txt; then \
		echo "selftest: $(1) was not rejected as it must be"; exit 1; fi
	@echo "selftest: $(1) rejected"
endef

.PHONY: scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist dft-selftest

scan-shift-slice: $(DFT_SLICE)/6_place.odb
	@$(call dft_scan_shift,$(DFT_BUILD)/scan_slice,$(DFT_SLICE_SCAN),$(DFT_SLICE_SHIFT))

# The slices are simulated with their own stitched netlist
scan-shift-top: $(DFT_TOP)/7_place.odb $(DFT_SLICE)/6_place.odb
	@$(call dft_scan_shift,$(DFT_BUILD)/scan_top,$(DFT_TOP_SCAN),--macro $(DFT_SLICE_SCAN) $(DFT_TOP_SHIFT))

reset-x-rtl:
	@$(call dft_reset_x,$(DFT_BUILD)/reset_rtl,--design designs/avc_top.json --root .)

reset-x-netlist: $(DFT_TOP)/synth/avc_top.v $(DFT_SLICE)/synth/avc_slice.v
	@$(call dft_reset_x,$(DFT_BUILD)/reset_netlist,--netlist $(DFT_TOP)/synth/avc_top.v \
		--macro $(DFT_SLICE)/synth/avc_slice.v)

# Bad inputs: slice chain 1 cut, or one of its flops out of shift; RTL copies with a
# clock gate that stops in reset, or with the FIFO pointers left out of reset
DFT_CUT_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_cut,$(DFT_CASES)/slice_chain_cut.v,$(DFT_SLICE_SHIFT))
DFT_HOLD_RUN = $(call dft_scan_shift,$(DFT_CASES)/scan_hold,$(DFT_CASES)/slice_chain_hold.v,$(DFT_SLICE_SHIFT))
DFT_GATE_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_clock_gate,--design designs/avc_top.json \
	--root $(DFT_CASES)/rtl_clock_gate)
DFT_FIFO_RUN = $(call dft_reset_x,$(DFT_CASES)/reset_fifo_pointers,--design designs/avc_top.json \
	--root $(DFT_CASES)/rtl_fifo_pointers)

dft-selftest: $(DFT_SLICE)/6_place.odb
	@mkdir -p $(DFT_CASES)
	@for fault in cut hold; do \
		python3 scripts/scan_shift.py --netlist $(DFT_SLICE_SCAN) $(DFT_MODELS) --work $(DFT_CASES) \
			--fault $$fault --fault-chain 1 --fault-out $(DFT_CASES)/slice_chain_$$fault.v || exit 1; \
	done
	@for case in clock_gate fifo_pointers; do \
		rm -rf $(DFT_CASES)/rtl_$$case && mkdir -p $(DFT_CASES)/rtl_$$case && cp -r rtl $(DFT_CASES)/rtl_$$case/ && \
		patch -s -d $(DFT_CASES)/rtl_$$case -p1 < tests/cases/reset_x_$$case.patch || exit 1; \
	done
	$(call dft_expect_failure,scan_chain_cut,$(DFT_CUT_RUN),^ +1 .*FAIL)
	$(call dft_expect_failure,scan_chain_hold,$(DFT_HOLD_RUN),^ +1 .*FAIL)
	$(call dft_expect_failure,reset_clock_gate,$(DFT_GATE_RUN),^0x.*FAIL)
	$(call dft_expect_failure,reset_fifo_pointers,$(DFT_FIFO_RUN),^(rsp|fetch).*FAIL)
	@echo "selftest: every bad input rejected"

TARGETS += scan-shift-slice scan-shift-top reset-x-rtl reset-x-netlist dft-selftest
