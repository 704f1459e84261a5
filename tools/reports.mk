# Reports on a built layout, in laypnr sessions of their own

REPORT = $(strip STAGE=$(1) FLOW_DIR=$(FLOW) $(2)) laypnr --no-guess -exit tools/laypnr_report.tcl \
    > $(FLOW)/logs/$(1).log 2>&1 || { status=$$?; $(call tool_failed,laypnr,$(FLOW)/logs/$(1).log); }

# Ten worst setup endpoints on sign-off's slow-corner parasitics (SLOW_SPEF), where the flow holds
# the script (release 2.0's does)
.PHONY: worst-paths
worst-paths: $(FLOW)/final.odb flow/worst_paths.tcl
	test -f "$(SLOW_SPEF)" || { echo "SLOW_SPEF names no file: '$(SLOW_SPEF)'"; exit 1; }
	$(call REPORT,worst_paths,SLOW_SPEF=$(SLOW_SPEF))
	grep '^worst_paths:' $(FLOW)/logs/worst_paths.log
