# Paths behind the smallest margins

MARGIN_BUILD = $(TIMING_BUILD)/margins
MARGIN_THROUGH ?= u_slice1/inject_cfg[6] pass_in[528]

# Each corner in a session of its own, since a fast view with the slow corner loaded
# beside it gets the slow delays
.PHONY: margin-paths
margin-paths: $(TIMING_VIEWS)
	$(call timing_session,margin_paths,func,SS,$(MARGIN_BUILD)/func_SS.txt,\
		MARGIN_THROUGH="$(MARGIN_THROUGH)" MARGIN_TOP_DEF=$(TIMING_TOP_DEF) \
		MARGIN_SLICE_DEF=$(TIMING_SLICE_DEF))
	$(call timing_session,margin_paths,func,FF,$(MARGIN_BUILD)/func_FF.txt,\
		MARGIN_THROUGH="$(MARGIN_THROUGH)" MARGIN_TOP_DEF=$(TIMING_TOP_DEF) \
		MARGIN_SLICE_DEF=$(TIMING_SLICE_DEF))
	@for session in func_SS func_FF; do \
		test -s $(MARGIN_BUILD)/$$session.txt && test -s $(MARGIN_BUILD)/$$session.paths || \
			{ echo "margin-paths: the $$session session wrote no report"; exit 1; }; \
	done
	@echo "margin-paths: reports in $(MARGIN_BUILD)"

TARGETS += margin-paths
