# Sign-off of every level, from the RTL to GDS, then the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_JOBS ?= 8

# Both levels at the release bars, where an open item fails. A release run
# holds its figures to runs/signoff.csv and may not write them, so the figures
# are renewed with SIGNOFF_BARS=--record, in a run without the release bars.
SIGNOFF_BARS ?= --release
SIGNOFF_WHOLE = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_BARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1)

# Each part runs even when an earlier one fails; the summary lists them all
SIGNOFF_PARTS := \
	"slice layout|$(MAKE) slice-gds slice-views slice-image slice-paths" \
	"slice sign-off|$(call SIGNOFF_WHOLE,avc_slice)" \
	"top layout|$(MAKE) top-gds top-images" \
	"top sign-off|$(call SIGNOFF_WHOLE,avc_top)" \
	"flat timing|$(MAKE) flat-timing" \
	"slice budgets|$(MAKE) slice-budgets" \
	"clock skew|$(MAKE) clock-skew" \
	"design targets|$(MAKE) design-targets" \
	"slice scan shift|$(MAKE) scan-shift-slice DFT_SLICE_SCAN=$(BUILD)/avc_slice/final/avc_slice.v" \
	"top scan shift|$(MAKE) scan-shift-top DFT_SLICE_SCAN=$(BUILD)/avc_slice/final/avc_slice.v DFT_TOP_SCAN=$(BUILD)/avc_top/final/avc_top.v" \
	"reset, RTL|$(MAKE) reset-x-rtl" \
	"reset, netlist|$(MAKE) reset-x-netlist" \
	"hand-off views|$(MAKE) handoff handoff-selftest handoff-sdc-check handoff-sdc-selftest"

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
