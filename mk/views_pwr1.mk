# Hand-off package of release 1.2

# Extract the release 1.2 slice's parasitics as release 1.0's
$(SLICE_PWR1_STAMPS)/parasitics.sum: $(SLICE_PWR1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,parasitics,flow/avc_slice/parasitics.tcl $(SLICE_COMMON) $(SLICE_PWR1_BUILD)/10_final.odb)
$(SLICE_PWR1_BUILD)/views/avc_slice.spef: $(SLICE_PWR1_STAMPS)/parasitics.sum
	$(call slice_pwr1_stage,flow/avc_slice,parasitics)

# Build release 1.0's hand-off targets again on the release 1.2 top, with the release 1.2
# slice in place of release 1.0's. The top's views go to its build folder, and the tables
# come from the timing sessions of top_pwr1_checks.mk, which must have read the same
# PWR1_SIGNOFF_OUT. The top's own registers and tree are release 1.1's, so its resolved
# constraints are listed with release 1.1's bound.
PWR1_HANDOFF := $(BUILD)/handoff_pwr1
PWR1_HANDOFF_SLICE_VIEWS = $(PWR1_SLICE_GDS) $(PWR1_SLICE_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(PWR1_SLICE_DIR)/views/avc_slice_$(corner).lib)
PWR1_HANDOFF_RUN = $(PWR1_TIMING) HANDOFF=$(PWR1_HANDOFF) HANDOFF_TOP_BUILD=$(PWR1_TOP_BUILD) \
	HANDOFF_SLICE_BUILD=$(PWR1_SLICE_DIR) HANDOFF_SLICE_TARGETS="$(PWR1_HANDOFF_SLICE_VIEWS)" \
	HANDOFF_SLICE_VIEWS=$(PWR1_SLICE_DIR)/views HANDOFF_SLICE_LEF=$(PWR1_SLICE_LEF) \
	HANDOFF_SLICE_LIB_SLOW=$(PWR1_SLICE_LIB_SLOW) HANDOFF_SLICE_LIB_FAST=$(PWR1_SLICE_LIB_FAST) \
	HANDOFF_SLICE_CLOCK_REPORT=$(PWR1_SLICE_CLOCK_REPORT) \
	HANDOFF_SDC_TOP_BOUND=1.2

.PHONY: pwr1-handoff pwr1-handoff-selftest pwr1-handoff-sdc-check pwr1-handoff-sdc-selftest
pwr1-handoff:
	@$(PWR1_HANDOFF_RUN) handoff

pwr1-handoff-selftest:
	@$(PWR1_HANDOFF_RUN) handoff-selftest

pwr1-handoff-sdc-check:
	@$(PWR1_HANDOFF_RUN) handoff-sdc-check

pwr1-handoff-sdc-selftest:
	@$(PWR1_HANDOFF_RUN) handoff-sdc-selftest

TARGETS += pwr1-handoff pwr1-handoff-selftest pwr1-handoff-sdc-check pwr1-handoff-sdc-selftest
