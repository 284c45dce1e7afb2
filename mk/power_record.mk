# Power of the sign-off runs by part

POWER_RECORD_SLICE ?= $(BUILD)/signoff/avc_slice
POWER_RECORD_TOP ?= $(BUILD)/signoff/avc_top_eco1
POWER_RECORD_SLICE_CONFIG ?= signoff/avc_slice.toml
POWER_RECORD_TOP_CONFIG ?= signoff/avc_top_eco1.toml
POWER_RECORD_RST ?= runs/power_release11.rst
POWER_RECORD_JSON ?= runs/power_release11.json
POWER_RECORD_CASES := $(BUILD)/power_record_selftest

# Register groups of the slice by instance name prefix, where the longest matching prefix
# wins; groups of fewer than eight flops go with the others
POWER_RECORD_GROUPS := \
	--group u_queue.lane0_q --group u_queue.lane1_q --group u_queue.g_entry --group "u_queue.*=u_queue." \
	--group u_issue.l0_lane --group "u_issue.l0_*=u_issue.l0_" \
	--group u_lookup.l1_lane --group "u_lookup.l1_*=u_lookup.l1_" \
	--group u_lookup.l2_lane --group "u_lookup.l2_*=u_lookup.l2_" \
	--group "u_lookup.*_row=u_lookup.tag_row,u_lookup.data0_row,u_lookup.data1_row" \
	--group u_rmw.op_data --group "u_rmw.op_*=u_rmw.op_" \
	--group "u_rmw.*_wdata=u_rmw.data_wdata,u_rmw.tag_wdata" --group "u_rmw.*=u_rmw." \
	--group u_output.out_rsp --group "u_merge.*=u_merge." \
	--subtotal "lane and read-modify-write data=u_queue.lane0_q+u_queue.lane1_q+u_issue.l0_lane+u_lookup.l1_lane+u_lookup.l2_lane+u_rmw.op_data"

# The top's slice copies are checked against the slice run given here
POWER_RECORD_SCRIPT ?= scripts/power_record.py
power_record_run = python3 $(POWER_RECORD_SCRIPT) $(1) --block avc_slice=$(POWER_RECORD_SLICE) \
	--duty slice $(POWER_RECORD_GROUPS) --rst $(2) --json $(3)

.PHONY: power-record
power-record:
	$(call power_record_run,--run slice $(POWER_RECORD_SLICE) $(POWER_RECORD_SLICE_CONFIG) \
		--run top $(POWER_RECORD_TOP) $(POWER_RECORD_TOP_CONFIG),$(POWER_RECORD_RST),$(POWER_RECORD_JSON))

# Damaged copies of the slice's run, each with one file replaced and the rest linked.
# The truncated file ends at a line, so that only the instance count can tell.
POWER_RECORD_FILES := report.json power/instances.tsv power/clocks.log power/macro0.lib \
	activity/activity.tcl layout/final.def
power_record_report = python3 -c "import json, sys; report = json.load(open(sys.argv[1])); $(1); \
	json.dump(report, open(sys.argv[2], 'w'))" $(POWER_RECORD_SLICE)/report.json $(POWER_RECORD_CASES)/$(2)/report.json

POWER_RECORD_FILE_truncated = power/instances.tsv
POWER_RECORD_DAMAGE_truncated = head -n 40000 $(POWER_RECORD_SLICE)/power/instances.tsv \
	> $(POWER_RECORD_CASES)/truncated/power/instances.tsv
POWER_RECORD_EXPECT_truncated = has 39999 instances, layout/final.def 76163

POWER_RECORD_FILE_renamed = power/instances.tsv
POWER_RECORD_DAMAGE_renamed = sed '1s/total_w/total_mw/' $(POWER_RECORD_SLICE)/power/instances.tsv \
	> $(POWER_RECORD_CASES)/renamed/power/instances.tsv
POWER_RECORD_EXPECT_renamed = no column total_w

POWER_RECORD_FILE_number = power/instances.tsv
POWER_RECORD_DAMAGE_number = awk 'BEGIN { FS = OFS = "\t" } NR == 5000 { $$6 = "1.2.5e-6" } { print }' \
	$(POWER_RECORD_SLICE)/power/instances.tsv > $(POWER_RECORD_CASES)/number/power/instances.tsv
POWER_RECORD_EXPECT_number = 1.2.5e-6' is not a number

POWER_RECORD_FILE_no_activity = activity/activity.tcl
POWER_RECORD_DAMAGE_no_activity = true
POWER_RECORD_EXPECT_no_activity = activity.tcl: No such file

POWER_RECORD_FILE_no_clock_pin = activity/activity.tcl
POWER_RECORD_DAMAGE_no_clock_pin = grep -v 'u_tag_ram.u_macro.clk)' $(POWER_RECORD_SLICE)/activity/activity.tcl \
	> $(POWER_RECORD_CASES)/no_clock_pin/activity/activity.tcl
POWER_RECORD_EXPECT_no_clock_pin = no activity for the clock pin u_tag_ram.u_macro.clk

POWER_RECORD_FILE_no_power_mw = report.json
POWER_RECORD_DAMAGE_no_power_mw = $(call power_record_report,del report['figures']['power_mw'],no_power_mw)
POWER_RECORD_EXPECT_no_power_mw = figures without power_mw

POWER_RECORD_FILE_residue = report.json
POWER_RECORD_DAMAGE_residue = $(call power_record_report,report['figures']['power_mw'] += 0.02,residue)
POWER_RECORD_EXPECT_residue = miss the command's power_mw by

# One copy: it must pass when intact and fail with the expected message when damaged
define power_record_case
	@echo "power-record-selftest: $(1), which must $(if $(POWER_RECORD_FILE_$(1)),fail,pass)"
	@mkdir -p $(addprefix $(POWER_RECORD_CASES)/$(1)/,power activity layout)
	@for file in $(filter-out $(POWER_RECORD_FILE_$(1)),$(POWER_RECORD_FILES)); do \
		ln -s $(abspath $(POWER_RECORD_SLICE))/$$file $(POWER_RECORD_CASES)/$(1)/$$file || exit 1; done
	$(if $(POWER_RECORD_DAMAGE_$(1)),@$(POWER_RECORD_DAMAGE_$(1)))
	@{ $(call power_record_run,--run slice $(POWER_RECORD_CASES)/$(1) $(POWER_RECORD_SLICE_CONFIG),\
		$(POWER_RECORD_CASES)/$(1).rst,$(POWER_RECORD_CASES)/$(1).json); echo "exit $$?"; } \
		> $(POWER_RECORD_CASES)/$(1).txt 2>&1
	@grep -E 'FAIL|^exit' $(POWER_RECORD_CASES)/$(1).txt
	@if $(if $(POWER_RECORD_FILE_$(1)),! grep -qx "exit 1" $(POWER_RECORD_CASES)/$(1).txt || \
		! grep -Fq "$(POWER_RECORD_EXPECT_$(1))" $(POWER_RECORD_CASES)/$(1).txt,! grep -qx "exit 0" $(POWER_RECORD_CASES)/$(1).txt); \
		then echo "power-record-selftest: $(1) did not end as it must"; exit 1; fi
endef

.PHONY: power-record-selftest
power-record-selftest:
	@rm -rf $(POWER_RECORD_CASES)
	$(call power_record_case,intact)
	$(call power_record_case,truncated)
	$(call power_record_case,renamed)
	$(call power_record_case,number)
	$(call power_record_case,no_activity)
	$(call power_record_case,no_clock_pin)
	$(call power_record_case,no_power_mw)
	$(call power_record_case,residue)
	@echo "power-record-selftest: the intact copy passed and every damaged copy failed"

TARGETS += power-record power-record-selftest

# Release 1.2 against release 1.1, by part: the record of the release 1.2 runs, then the
# before-and-after table against release 1.1's record
POWER_RELEASE12_SLICE ?= $(BUILD)/signoff/avc_slice_pwr1
POWER_RELEASE12_TOP ?= $(BUILD)/signoff/avc_top_pwr1
POWER_RELEASE12_OUT ?= runs
POWER_COMPARE = python3 scripts/power_compare.py --before runs/power_release11.json --before-name "release 1.1" \
	--after-name "release 1.2"

.PHONY: power-release12 power-compare-selftest
power-release12:
	@$(MAKE) --no-print-directory power-record POWER_RECORD_SLICE=$(POWER_RELEASE12_SLICE) \
		POWER_RECORD_TOP=$(POWER_RELEASE12_TOP) POWER_RECORD_SLICE_CONFIG=signoff/avc_slice_pwr1.toml \
		POWER_RECORD_TOP_CONFIG=signoff/avc_top_pwr1.toml POWER_RECORD_RST=$(POWER_RELEASE12_OUT)/power_release12.rst \
		POWER_RECORD_JSON=$(POWER_RELEASE12_OUT)/power_release12.json
	@$(POWER_COMPARE) --after $(POWER_RELEASE12_OUT)/power_release12.json --rst $(POWER_RELEASE12_OUT)/power_compare12.rst

# Bad input: release 1.1's record without the flip-flops of its slice
power-compare-selftest:
	@mkdir -p $(POWER_RECORD_CASES)
	@python3 -c "import json, sys; record = json.load(open('runs/power_release11.json')); \
		del record['runs'][0]['parts_mw']['flip-flops']; json.dump(record, open(sys.argv[1], 'w'))" \
		$(POWER_RECORD_CASES)/no_flops.json
	@if $(POWER_COMPARE) --after $(POWER_RECORD_CASES)/no_flops.json --rst $(POWER_RECORD_CASES)/no_flops.rst \
		> $(POWER_RECORD_CASES)/no_flops.log 2>&1; then \
		echo "selftest: FAIL, the comparison passed a record without flip-flops"; exit 1; fi
	@echo "selftest: the comparison fails on a record without flip-flops: $$(tail -n 1 $(POWER_RECORD_CASES)/no_flops.log)"

TARGETS += power-release12 power-compare-selftest
