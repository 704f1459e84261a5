# Leakage and full-load power in the hand-off's Liberty models (openroad, sta)

MODEL_POWER ?= $(HANDOFF)/power
MODEL_POWER_ANALYSIS ?= $(MODEL_POWER)/analysis
MODEL_POWER_NOTES ?= doc/integration.rst
# The tables stand in the notes' Power section, unless a release names a section of its own.
MODEL_POWER_NOTES_SECTION ?=
model_power_notes = --notes $(MODEL_POWER_NOTES)$(if $(MODEL_POWER_NOTES_SECTION), --notes-section '$(MODEL_POWER_NOTES_SECTION)')

# the idle-power check's run on the final netlist, whose full-load window gives the activity
MODEL_POWER_RUN := $(BUILD)/power/final
MODEL_POWER_LOAD := $(MODEL_POWER_RUN)/load

# The typical models take their figures from the idle-power check's own reports. The other corners
# repeat its analysis with their own libraries, and the typical corner is repeated as well to show
# that the repeat gives the same figures.
model_power_reports = $(if $(filter typ_1p20V_25C,$(1)),$(MODEL_POWER_LOAD),$(MODEL_POWER_ANALYSIS)/$(1))
model_power_period = $(shell python3 -c "import json; print({c['port']: c['period_ns'] for c in json.load(open('$(DESIGN)'))['clocks']}['$(1)'])")

.PHONY: model-power check-model-power

# The idle-power check on the final netlist is run here when the models need its activity before
# the own checks run it, because the hand-off and its manifest come ahead of the sign-off.
$(MODEL_POWER_LOAD)/activity.vcd $(MODEL_POWER_LOAD)/groups.json $(MODEL_POWER_RUN)/design.def &: \
        $(FLOW)/final.v $(FLOW)/final.def
	$(MAKE) --no-print-directory idle-power POWER_STAGE=final

model-power: $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_POWER)/attock_pic_$(corner).lib)

$(MODEL_POWER_ANALYSIS)/%/groups.json: $(MODEL_POWER_LOAD)/activity.vcd $(MODEL_POWER_RUN)/design.def handoff/power.tcl \
        flow/power_analysis.tcl constraints/func.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	CORNER=$* POWER_REPORTS=$(@D) POWER_DEF=$(MODEL_POWER_RUN)/design.def POWER_SCOPE=$(POWER_SCOPE) \
	    POWER_ACTIVITY=$(MODEL_POWER_LOAD)/activity.vcd openroad -no_splash -threads 2 -exit handoff/power.tcl \
	    > $(@D)/analysis.log 2>&1 || { status=$$?; $(call tool_failed,openroad,$(@D)/analysis.log); }
	! grep -E '^\s*(\[ERROR|Error)' $(@D)/analysis.log
	grep -E '^(ring_cells|mixed_clock_cells|origin) ' $(@D)/analysis.txt

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_POWER_ANALYSIS)/$(corner)/groups.json)

$(MODEL_POWER)/attock_pic_%.lib: $(HANDOFF)/attock_pic_%.lib $(MODEL_POWER_ANALYSIS)/%/groups.json \
        $(MODEL_POWER_LOAD)/groups.json handoff/model_power.py $(DESIGN)
	python3 handoff/model_power.py annotate --corner $* --model $< --reports $(call model_power_reports,$*) \
	    --domain $(MODEL_POWER_ANALYSIS)/$*/ring_domain.txt --design $(DESIGN) --output $@

# each annotated model read back by the timer, clocked at the block's own periods
$(MODEL_POWER)/readback/%.txt: $(MODEL_POWER)/attock_pic_%.lib handoff/power_readback.tcl $(DESIGN)
	rm -f $@
	mkdir -p $(@D)
	MODEL=$< WORK=$(@D)/$* RESULT=$@ CLK_PERIOD=$(call model_power_period,clk) RING_PERIOD=$(call model_power_period,ring_in_clk) \
	    sta -no_splash -exit handoff/power_readback.tcl > $(@D)/$*.log 2>&1 \
	    || { status=$$?; $(call tool_failed,sta,$(@D)/$*.log); }
	grep '^readback:' $(@D)/$*.log

check-model-power: $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_POWER)/attock_pic_$(corner).lib $(MODEL_POWER)/readback/$(corner).txt)
	python3 handoff/model_power.py check --design $(DESIGN) $(model_power_notes) \
	    $(if $(filter typ_1p20V_25C,$(HANDOFF_CORNERS)),--rerun $(MODEL_POWER_ANALYSIS)/typ_1p20V_25C --rerun-corner typ_1p20V_25C) \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) --model $(MODEL_POWER)/attock_pic_$(corner).lib \
	        --source $(HANDOFF)/attock_pic_$(corner).lib --reports $(call model_power_reports,$(corner)) \
	        --domain $(MODEL_POWER_ANALYSIS)/$(corner)/ring_domain.txt --readback $(MODEL_POWER)/readback/$(corner).txt)
