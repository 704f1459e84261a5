# The fill's effect on timing (release 2.2): the final DEF extracted with the kit's rules without
# and with the fill stage's metal fill held at ground, then timed with fill on every net, on none
# and on chosen classes of nets, at the slow and fast corners. A grounded fill adds at least what a
# floating one does, so each figure bounds the fill's cost.
FILL_TIMING := $(FLOW)/fill_timing
FILL_MIXES := none all data tree data,macro-clocks tree,macro-clocks

.PHONY: fill-timing
fill-timing: $(FLOW)/final.def $(FLOW)/fill_boxes.txt flow/fill_parasitics.tcl flow/fill_timing.tcl \
        scripts/fill_spef.py handoff/scale_spef.py
	rm -rf $(FILL_TIMING)
	mkdir -p $(FILL_TIMING)
	DEF=$(FLOW)/final.def SPEF=$(FILL_TIMING)/mix_none.spef FILL_BOXES= openroad -exit flow/fill_parasitics.tcl \
	    > $(FILL_TIMING)/without.log 2>&1 || { status=$$?; $(call tool_failed,openroad,$(FILL_TIMING)/without.log); }
	DEF=$(FLOW)/final.def SPEF=$(FILL_TIMING)/mix_all.spef FILL_BOXES=$(FLOW)/fill_boxes.txt \
	    openroad -exit flow/fill_parasitics.tcl > $(FILL_TIMING)/with.log 2>&1 \
	    || { status=$$?; $(call tool_failed,openroad,$(FILL_TIMING)/with.log); }
	python3 scripts/fill_spef.py $(FILL_TIMING)/mix_none.spef $(FILL_TIMING)/mix_all.spef --def $(FLOW)/final.def \
	    | tee $(FILL_TIMING)/classes.txt
	for mix in $(filter-out none all,$(FILL_MIXES)); do \
	    python3 scripts/fill_spef.py $(FILL_TIMING)/mix_none.spef $(FILL_TIMING)/mix_all.spef --def $(FLOW)/final.def \
	        --mix $$mix $(FILL_TIMING)/mix_$$mix.spef > /dev/null || exit 1; \
	done
	for mix in $(FILL_MIXES); do \
	    python3 handoff/scale_spef.py $(FILL_TIMING)/mix_$$mix.spef $(FILL_TIMING)/$$mix.slow.spef --capacitance 1.12 \
	        && python3 handoff/scale_spef.py $(FILL_TIMING)/mix_$$mix.spef $(FILL_TIMING)/$$mix.fast.spef \
	            --capacitance 0.88 || exit 1; \
	    FLOW_DIR=$(FLOW) SLOW_SPEF=$(FILL_TIMING)/$$mix.slow.spef FAST_SPEF=$(FILL_TIMING)/$$mix.fast.spef THREADS=4 \
	        laypnr -exit flow/fill_timing.tcl > $(FILL_TIMING)/timing_$$mix.log 2>&1 \
	        || { status=$$?; $(call tool_failed,laypnr,$(FILL_TIMING)/timing_$$mix.log); }; \
	    grep '^fill_timing:' $(FILL_TIMING)/timing_$$mix.log; \
	done
