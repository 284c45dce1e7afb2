# Hand-off package of release 1.4

# Extract the release 1.4 slice's parasitics as release 1.0's
$(SLICE_FIX2_STAMPS)/parasitics.sum: $(SLICE_FIX2_BUILD)/10_final.odb FORCE
	$(call slice_stamp,parasitics,flow/avc_slice/parasitics.tcl $(SLICE_COMMON) $(SLICE_FIX2_BUILD)/10_final.odb)
$(SLICE_FIX2_BUILD)/views/avc_slice.spef: $(SLICE_FIX2_STAMPS)/parasitics.sum
	$(call slice_fix2_stage,flow/avc_slice,parasitics)

# Build release 1.0's hand-off targets again on the release 1.4 top, with the release 1.4
# slice in place of release 1.0's. The top's views go to its build folder, and the tables
# come from the timing sessions of top_fix2_checks.mk, which must have read the same
# FIX2_SIGNOFF_OUT. The top is release 1.3's, and as there no one register's clock arrival
# matches the mean-arrival pick within 1 ps at every corner: its resolved constraints differ by
# up to 1.34 ps at SS in both modes, listed with a bound of 1.4 ps. The release 1.4 slice's
# differ by 0.71 ps at most, within the check's own 1 ps.
FIX2_HANDOFF := $(BUILD)/handoff_fix2
FIX2_HANDOFF_SLICE_VIEWS = $(FIX2_SLICE_GDS) $(FIX2_SLICE_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(FIX2_SLICE_DIR)/views/avc_slice_$(corner).lib)
FIX2_HANDOFF_RUN = $(FIX2_TIMING) HANDOFF=$(FIX2_HANDOFF) HANDOFF_TOP_BUILD=$(FIX2_TOP_BUILD) \
	HANDOFF_SLICE_BUILD=$(FIX2_SLICE_DIR) HANDOFF_SLICE_TARGETS="$(FIX2_HANDOFF_SLICE_VIEWS)" \
	HANDOFF_SLICE_VIEWS=$(FIX2_SLICE_DIR)/views HANDOFF_SLICE_LEF=$(FIX2_SLICE_LEF) \
	HANDOFF_SLICE_LIB_SLOW=$(FIX2_SLICE_LIB_SLOW) HANDOFF_SLICE_LIB_FAST=$(FIX2_SLICE_LIB_FAST) \
	HANDOFF_SLICE_CLOCK_REPORT=$(FIX2_SLICE_CLOCK_REPORT) \
	HANDOFF_SDC_TOP_BOUND=1.4

.PHONY: fix2-handoff fix2-handoff-selftest fix2-handoff-sdc-check fix2-handoff-sdc-selftest
fix2-handoff:
	@$(FIX2_HANDOFF_RUN) handoff

fix2-handoff-selftest:
	@$(FIX2_HANDOFF_RUN) handoff-selftest

fix2-handoff-sdc-check:
	@$(FIX2_HANDOFF_RUN) handoff-sdc-check

fix2-handoff-sdc-selftest:
	@$(FIX2_HANDOFF_RUN) handoff-sdc-selftest

TARGETS += fix2-handoff fix2-handoff-selftest fix2-handoff-sdc-check fix2-handoff-sdc-selftest
