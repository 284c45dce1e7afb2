# Sign-off of every level, from the RTL to GDS, then the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_JOBS ?= 8

# Each level at the release bars, where an open item fails. A release run
# holds its figures to runs/signoff.csv and may not write them, so the figures
# are renewed with SIGNOFF_BARS=--record, in a run without the release bars.
SIGNOFF_BARS ?= --release
SIGNOFF_WHOLE = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_BARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1)

# Release 1.4 by default: release 1.0's slice and top, release 1.1's ECO, release 1.2's
# slice and top and release 1.3's slice and ECO are rebuilt and held to their routed files,
# then the release 1.4 slice is hardened and signed off, release 1.3's routed top takes it,
# and the top's sign-off run and the project's checks follow. SIGNOFF_RELEASE=1.3, 1.2 or
# 1.1 runs that release's run instead. Release 1.0's top is signed off by its own release
# run; SIGNOFF_RELEASE_1_0=1 adds its sign-off and project checks, about 80 minutes more.
SIGNOFF_RELEASE ?= 1.4
SIGNOFF_RELEASE_1_0 ?= 0
ECO_PRE_OUT := $(SIGNOFF_OUT)/avc_top_eco1_parasitics
PWR1_PRE_OUT := $(SIGNOFF_OUT)/avc_top_pwr1_parasitics
FIX1_PRE_OUT := $(SIGNOFF_OUT)/avc_top_fix1_parasitics
FIX2_PRE_OUT := $(SIGNOFF_OUT)/avc_top_fix2_parasitics

# Each part runs even when an earlier one fails; the summary lists them all. The list is
# expanded when the rule runs, since it names folders that later make files define.
SIGNOFF_PARTS = \
	"slice layout|$(MAKE) slice-gds slice-views slice-image slice-paths" \
	"top layout 1.0|$(MAKE) top-gds top-images"
# Release 1.0's slice is signed off where a top of release 1.0 or 1.1 is
ifeq ($(filter 1.2-0 1.3-0 1.4-0,$(SIGNOFF_RELEASE)-$(SIGNOFF_RELEASE_1_0)),)
SIGNOFF_PARTS += \
	"slice sign-off|$(call SIGNOFF_WHOLE,avc_slice)"
endif
ifeq ($(SIGNOFF_RELEASE_1_0),1)
SIGNOFF_PARTS += \
	"top sign-off 1.0|$(call SIGNOFF_WHOLE,avc_top)" \
	"flat timing 1.0|$(MAKE) flat-timing" \
	"slice budgets 1.0|$(MAKE) slice-budgets" \
	"clock skew 1.0|$(MAKE) clock-skew" \
	"design targets 1.0|$(MAKE) design-targets" \
	"top scan shift 1.0|$(MAKE) scan-shift-top DFT_SLICE_SCAN=$(BUILD)/avc_slice/final/avc_slice.v DFT_TOP_SCAN=$(BUILD)/avc_top/final/avc_top.v" \
	"reset 1.0|$(MAKE) reset-x-rtl reset-x-netlist"
endif

# The slice budgets of the ECO's top are judged once on its extracted wires before its whole
# sign-off run, since only that check sees the inject_cfg margin at u_slice1
SIGNOFF_PARTS += \
	"ECO layout|$(MAKE) eco-gds eco-image"
ifeq ($(SIGNOFF_RELEASE),1.1)
SIGNOFF_PARTS += \
	"ECO parasitics|$(SIGNOFF) run signoff/avc_top_eco1.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(ECO_PRE_OUT)" \
	"ECO budgets first|$(MAKE) eco-slice-budgets ECO_SIGNOFF_OUT=$(ECO_PRE_OUT) ECO_CHECKS=$(ECO_BUILD)/checks_first" \
	"ECO sign-off|$(call SIGNOFF_WHOLE,avc_top_eco1)" \
	"flat timing|$(MAKE) eco-flat-timing" \
	"slice budgets|$(MAKE) eco-slice-budgets" \
	"clock skew|$(MAKE) eco-clock-skew" \
	"design targets|$(MAKE) eco-design-targets" \
	"slice scan shift|$(MAKE) scan-shift-slice DFT_SLICE_SCAN=$(BUILD)/avc_slice/final/avc_slice.v" \
	"top scan shift|$(MAKE) eco-scan-shift eco-scan-selftest" \
	"reset, RTL|$(MAKE) eco-reset-x-rtl" \
	"reset, netlist|$(MAKE) eco-reset-x-netlist eco-reset-x-selftest" \
	"hand-off views|$(MAKE) eco-handoff eco-handoff-selftest eco-handoff-sdc-check eco-handoff-sdc-selftest"
else ifeq ($(SIGNOFF_RELEASE),1.2)
SIGNOFF_PARTS += \
	"rebuilt 1.0 and 1.1|$(MAKE) rebuild-digests rebuild-digests-selftest" \
	"slice layout 1.2|$(MAKE) pwr1-src slice-pwr1-gds slice-pwr1-views slice-pwr1-memory-clocks slice-pwr1-image slice-pwr1-lef-check slice-pwr1-lef-check-selftest" \
	"memory gates|$(MAKE) pwr1-memory-gates pwr1-memory-gates-selftest" \
	"slice sign-off 1.2|$(call SIGNOFF_WHOLE,avc_slice_pwr1)" \
	"gate paths 1.2|$(MAKE) slice-pwr1-gate-paths" \
	"top layout 1.2|$(MAKE) top-pwr1-final top-pwr1-gds top-pwr1-compare top-pwr1-compare-selftest" \
	"parasitics 1.2|$(SIGNOFF) run signoff/avc_top_pwr1.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(PWR1_PRE_OUT)" \
	"budgets first 1.2|$(MAKE) pwr1-slice-budgets PWR1_SIGNOFF_OUT=$(PWR1_PRE_OUT) PWR1_CHECKS=$(PWR1_TOP_BUILD)/checks_first" \
	"top sign-off 1.2|$(call SIGNOFF_WHOLE,avc_top_pwr1)" \
	"flat timing|$(MAKE) pwr1-flat-timing" \
	"slice budgets|$(MAKE) pwr1-slice-budgets" \
	"clock skew|$(MAKE) pwr1-clock-skew" \
	"design targets|$(MAKE) pwr1-design-targets" \
	"slice scan shift|$(MAKE) pwr1-scan-shift-slice" \
	"top scan shift|$(MAKE) pwr1-scan-shift pwr1-scan-selftest" \
	"reset, RTL|$(MAKE) pwr1-reset-x-rtl" \
	"reset, netlist|$(MAKE) pwr1-reset-x-netlist pwr1-reset-x-selftest" \
	"power by part|$(MAKE) power-release12 power-compare-selftest POWER_RELEASE12_SLICE=$(SIGNOFF_OUT)/avc_slice_pwr1 POWER_RELEASE12_TOP=$(SIGNOFF_OUT)/avc_top_pwr1 POWER_RELEASE12_OUT=$(SIGNOFF_OUT)" \
	"hand-off views|$(MAKE) pwr1-handoff pwr1-handoff-selftest pwr1-handoff-sdc-check pwr1-handoff-sdc-selftest"
else ifeq ($(SIGNOFF_RELEASE),1.3)
SIGNOFF_PARTS += \
	"layouts 1.2|$(MAKE) pwr1-src slice-pwr1-gds slice-pwr1-views top-pwr1-final" \
	"rebuilt 1.0 to 1.2|$(MAKE) rebuild-digests-12 rebuild-digests-selftest" \
	"slice layout 1.3|$(MAKE) fix1-src slice-fix1-gds slice-fix1-views slice-fix1-memory-clocks slice-fix1-image slice-fix1-lef-check slice-fix1-lef-check-selftest" \
	"new tests 1.3|$(MAKE) fix1-tests" \
	"memory gates|$(MAKE) fix1-memory-gates fix1-memory-gates-selftest" \
	"slice sign-off 1.3|$(call SIGNOFF_WHOLE,avc_slice_fix1)" \
	"gate paths 1.3|$(MAKE) slice-fix1-gate-paths" \
	"top layout 1.3|$(MAKE) top-fix1-final top-fix1-gds top-fix1-image" \
	"parasitics 1.3|$(SIGNOFF) run signoff/avc_top_fix1.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(FIX1_PRE_OUT)" \
	"budgets first 1.3|$(MAKE) fix1-slice-budgets FIX1_SIGNOFF_OUT=$(FIX1_PRE_OUT) FIX1_CHECKS=$(FIX1_TOP_BUILD)/checks_first" \
	"top sign-off 1.3|$(call SIGNOFF_WHOLE,avc_top_fix1)" \
	"flat timing|$(MAKE) fix1-flat-timing" \
	"slice budgets|$(MAKE) fix1-slice-budgets" \
	"clock skew|$(MAKE) fix1-clock-skew" \
	"design targets|$(MAKE) fix1-design-targets" \
	"slice scan shift|$(MAKE) fix1-scan-shift-slice" \
	"top scan shift|$(MAKE) fix1-scan-shift fix1-scan-selftest" \
	"reset, RTL|$(MAKE) fix1-reset-x-rtl" \
	"reset, netlist|$(MAKE) fix1-reset-x-netlist fix1-reset-x-selftest" \
	"hand-off views|$(MAKE) fix1-handoff fix1-handoff-selftest fix1-handoff-sdc-check fix1-handoff-sdc-selftest"
else
SIGNOFF_PARTS += \
	"layouts 1.3|$(MAKE) pwr1-src slice-pwr1-gds slice-pwr1-views top-pwr1-final fix1-src slice-fix1-gds slice-fix1-views top-fix1-final" \
	"rebuilt 1.0 to 1.3|$(MAKE) rebuild-digests-13 rebuild-digests-selftest" \
	"slice layout 1.4|$(MAKE) fix2-src slice-fix2-gds slice-fix2-views slice-fix2-memory-clocks slice-fix2-image slice-fix2-lef-check slice-fix2-lef-check-selftest" \
	"new tests 1.4|$(MAKE) fix2-tests fix2-install-order fix2-install-order-selftest" \
	"memory gates|$(MAKE) fix2-memory-gates fix2-memory-gates-selftest" \
	"slice sign-off 1.4|$(call SIGNOFF_WHOLE,avc_slice_fix2)" \
	"gate paths 1.4|$(MAKE) slice-fix2-gate-paths" \
	"top layout 1.4|$(MAKE) top-fix2-final top-fix2-gds top-fix2-compare top-fix2-compare-selftest" \
	"parasitics 1.4|$(SIGNOFF) run signoff/avc_top_fix2.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(FIX2_PRE_OUT)" \
	"budgets first 1.4|$(MAKE) fix2-slice-budgets FIX2_SIGNOFF_OUT=$(FIX2_PRE_OUT) FIX2_CHECKS=$(FIX2_TOP_BUILD)/checks_first" \
	"top sign-off 1.4|$(call SIGNOFF_WHOLE,avc_top_fix2)" \
	"flat timing|$(MAKE) fix2-flat-timing" \
	"slice budgets|$(MAKE) fix2-slice-budgets" \
	"clock skew|$(MAKE) fix2-clock-skew" \
	"design targets|$(MAKE) fix2-design-targets" \
	"slice scan shift|$(MAKE) fix2-scan-shift-slice" \
	"top scan shift|$(MAKE) fix2-scan-shift fix2-scan-selftest" \
	"reset, RTL|$(MAKE) fix2-reset-x-rtl" \
	"reset, netlist|$(MAKE) fix2-reset-x-netlist fix2-reset-x-selftest" \
	"hand-off views|$(MAKE) fix2-handoff fix2-handoff-selftest fix2-handoff-sdc-check fix2-handoff-sdc-selftest"
endif

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@: > $(SIGNOFF_SUMMARY)
	@failed=0; \
	for part in $(SIGNOFF_PARTS); do \
		name=$${part%%|*}; command=$${part#*|}; \
		echo "signoff: $$name: $$command"; \
		start=$$(date +%s); \
		if sh -c "$$command"; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-18s %-5s %6d s\n' "$$name" $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); \
	done; \
	echo "signoff: summary"; cat $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0

TARGETS += signoff
