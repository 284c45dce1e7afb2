# Equivalence of the slice's last flow netlist with the slice RTL

SLICE_BUILD ?= $(BUILD)/avc_slice
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_SLICE_NETLIST = $(SLICE_BUILD)/5_scan_stitch.v
EQUIV_LIBERTY = $(shell echo 'source flow/common/platform.tcl; puts [corner_libs SS]' | tclsh)

equiv_comma := ,
equiv_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach item,$(1),'$(item)')))

# Prove a netlist against the RTL in a folder of its own and pass when the
# checker exits with the expected code. The checker refuses a path through a
# link and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below. Scan is compared in functional mode: scan_en
# is held at 0, and scan_out is taken off the reference and off a copy of
# the netlist.
# $(1) folder, $(2) netlist, $(3) expected exit code
define equiv_slice
	@test -n "$(EQUIV_LIBERTY)" || { echo "equiv: FAIL, no Liberty files from flow/common/platform.tcl"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equiv: reference from the slice RTL"
	@$(SYNTH) ref --top avc_slice $(addprefix --lib ,$(EQUIV_LIBERTY)) --ignore-assertions \
		$(addprefix -G ,$(SLICE_PARAMETERS)) --remove-port scan_out --threads $(EQUIV_THREADS) \
		-o $(1)/in/ref.v --findings $(1)/findings.txt $(SLICE_RTL) > $(1)/ref.log 2>&1 || \
		{ tail -n 20 $(1)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	@python3 tools/drop_ports.py --top avc_slice --port scan_out $(2) $(1)/in/net.v
	@cp -r $(SLICE_BUILD)/synth/stages $(1)/in/stages
	@sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv_slice.yaml.in > $(1)/job.yaml
	@echo "equiv: proving $(2) against the RTL, at most $(EQUIV_BUDGET_S) s"
	@(cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$?; \
		grep -h "Verdict:" $(1)/run.log | sed 's/^.*Verdict:/equiv: verdict/'; \
		if [ $$status -eq $(3) ]; then echo "equiv: PASS, exit $$status as expected"; \
		else echo "equiv: FAIL, exit $$status where $(3) was expected, see $(1)/run.log"; exit 1; fi
endef

.PHONY: equiv-slice equiv-selftest
equiv-slice: $(SLICE_BUILD)/5_scan_stitch.odb
	$(call equiv_slice,$(EQUIV_BUILD)/avc_slice,$(EQUIV_SLICE_NETLIST),0)

# One gate of the netlist changed from AND to OR must be found unequal
equiv-selftest: $(SLICE_BUILD)/5_scan_stitch.odb
	@mkdir -p $(EQUIV_BUILD)
	@sed -f tests/cases/slice_netlist_and_to_or.sed $(EQUIV_SLICE_NETLIST) > $(EQUIV_BUILD)/avc_slice_broken.v
	@! cmp -s $(EQUIV_SLICE_NETLIST) $(EQUIV_BUILD)/avc_slice_broken.v || \
		{ echo "equiv: FAIL, tests/cases/slice_netlist_and_to_or.sed changed nothing"; exit 1; }
	$(call equiv_slice,$(EQUIV_BUILD)/avc_slice_broken,$(EQUIV_BUILD)/avc_slice_broken.v,1)

TARGETS += equiv-slice equiv-selftest
