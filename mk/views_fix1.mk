# Hand-off package of release 1.3

# Extract the release 1.3 slice's parasitics as release 1.0's
$(SLICE_FIX1_STAMPS)/parasitics.sum: $(SLICE_FIX1_BUILD)/10_final.odb FORCE
	$(call slice_stamp,parasitics,flow/avc_slice/parasitics.tcl $(SLICE_COMMON) $(SLICE_FIX1_BUILD)/10_final.odb)
$(SLICE_FIX1_BUILD)/views/avc_slice.spef: $(SLICE_FIX1_STAMPS)/parasitics.sum
	$(call slice_fix1_stage,flow/avc_slice,parasitics)

# Build release 1.0's hand-off targets again on the release 1.3 top, with the release 1.3
# slice in place of release 1.0's. The top's views go to its build folder, and the tables
# come from the timing sessions of top_fix1_checks.mk, which must have read the same
# FIX1_SIGNOFF_OUT. No one register's clock arrival matches the mean-arrival pick within 1 ps at
# every corner: the top's resolved constraints differ by up to 1.34 ps at SS in both modes and
# the slice's by up to 1.08 ps in func mode at FF, so they are listed with bounds of 1.4 and 1.2 ps.
FIX1_HANDOFF := $(BUILD)/handoff_fix1
FIX1_HANDOFF_SLICE_VIEWS = $(FIX1_SLICE_GDS) $(FIX1_SLICE_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(FIX1_SLICE_DIR)/views/avc_slice_$(corner).lib)
FIX1_HANDOFF_RUN = $(FIX1_TIMING) HANDOFF=$(FIX1_HANDOFF) HANDOFF_TOP_BUILD=$(FIX1_TOP_BUILD) \
	HANDOFF_SLICE_BUILD=$(FIX1_SLICE_DIR) HANDOFF_SLICE_TARGETS="$(FIX1_HANDOFF_SLICE_VIEWS)" \
	HANDOFF_SLICE_VIEWS=$(FIX1_SLICE_DIR)/views HANDOFF_SLICE_LEF=$(FIX1_SLICE_LEF) \
	HANDOFF_SLICE_LIB_SLOW=$(FIX1_SLICE_LIB_SLOW) HANDOFF_SLICE_LIB_FAST=$(FIX1_SLICE_LIB_FAST) \
	HANDOFF_SLICE_CLOCK_REPORT=$(FIX1_SLICE_CLOCK_REPORT) \
	HANDOFF_SDC_TOP_BOUND=1.4 HANDOFF_SDC_SLICE_FUNC_BOUND=1.2

.PHONY: fix1-handoff fix1-handoff-selftest fix1-handoff-sdc-check fix1-handoff-sdc-selftest
fix1-handoff:
	@$(FIX1_HANDOFF_RUN) handoff

fix1-handoff-selftest:
	@$(FIX1_HANDOFF_RUN) handoff-selftest

fix1-handoff-sdc-check:
	@$(FIX1_HANDOFF_RUN) handoff-sdc-check

fix1-handoff-sdc-selftest:
	@$(FIX1_HANDOFF_RUN) handoff-sdc-selftest

TARGETS += fix1-handoff fix1-handoff-selftest fix1-handoff-sdc-check fix1-handoff-sdc-selftest
