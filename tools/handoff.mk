# Hand-off views of attock_pic, the four-instance row and the timing comparisons (laypnr, sta)

FLOW ?= build/flow
BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Name of the run that the manifest records, such as the number of its run record
RUN ?= unnamed

# Corners by the kit's Liberty names. The SRAMs' fast view is characterized at -55 C.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
sram_corner = $(subst _m40C,_m55C,$(1))
corner_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
    $(HANDOFF_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(call sram_corner,$(1)).lib \
    $(HANDOFF_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist_$(call sram_corner,$(1)).lib

# Capacitance of each corner's parasitics against the nominal extraction, as sign-off spreads
# the kit's nominal rules into maximum and minimum wires. Resistance stays nominal.
capacitance_slow_1p08V_125C := 1.12
capacitance_typ_1p20V_25C := 1.00
capacitance_fast_1p32V_m40C := 0.88

HANDOFF_VIEWS := $(HANDOFF)/attock_pic.gds $(HANDOFF)/attock_pic.lef $(HANDOFF)/attock_pic.v \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/attock_pic_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/attock_pic_$(corner).lib $(HANDOFF)/attock_pic_$(corner).spef) \
    $(HANDOFF)/attock_row.v

# Release 1.1.1 adds, on release 1.1's layout, the shift views and the functional models with
# power, whose make rules follow below and in model_power.mk. Release 2.0 delivers the same set,
# and its copy of the sources turns it on with FULL_VIEW_SET in the copy's release.mk.
ifneq ($(ECO),)
FULL_VIEW_SET := 1
endif

ifneq ($(FULL_VIEW_SET),)
HANDOFF_MODES += shift_views
HANDOFF_VIEWS += $(HANDOFF)/attock_pic_shift_views.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/attock_pic_shift_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/power/attock_pic_$(corner).lib)
endif

.PHONY: handoff views check-lef check-lef-unchanged row-timing check-models clear-path

handoff: $(HANDOFF)/manifest.json check-lef
	@ls -l $(HANDOFF_VIEWS) $<

# A release built in a copy of the sources (release 2.0's) is no git work tree of its own, so its
# manifest takes the commit of the project that wrote the copy, given in PROJECT_ROOT.
manifest_git = $(if $(PROJECT_ROOT),GIT_DIR=$(PROJECT_ROOT)/.git GIT_WORK_TREE=$(PROJECT_ROOT) )

$(HANDOFF)/manifest.json: $(HANDOFF_VIEWS) handoff/manifest.py
	$(manifest_git)python3 handoff/manifest.py --run '$(RUN)' --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    --output $@ $(HANDOFF_VIEWS)

# Every view is taken from one copy of the routed database, so that a layout run that ends in
# the meantime cannot mix two layouts in the hand-off.
$(HANDOFF_WORK)/attock_pic.odb: $(FLOW)/final.odb
	mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@

HANDOFF_LAYOUT = DATABASE=$(HANDOFF_WORK)/attock_pic.odb HANDOFF_DIR=$(HANDOFF) laypnr -exit handoff/$(1).tcl \
    > $(HANDOFF_LOGS)/$(2).log 2>&1 || { status=$$?; $(call tool_failed,laypnr,$(HANDOFF_LOGS)/$(2).log); }

$(HANDOFF_WORK)/abstract.lef $(HANDOFF)/attock_pic.v $(HANDOFF_WORK)/attock_pic.def $(HANDOFF_WORK)/nominal.spef &: \
        $(HANDOFF_WORK)/attock_pic.odb handoff/layout.tcl handoff/extract.tcl
	$(call HANDOFF_LAYOUT,extract,extract)
	grep -E 'RCX-0045' $(HANDOFF_LOGS)/extract.log

# The writer's first line names laypnr and its version. The hand-off's own line takes its place,
# because the copies committed in views/ are held to these files and name no tool.
$(HANDOFF)/attock_pic.lef: $(HANDOFF_WORK)/abstract.lef handoff/abstract.py
	head -1 $< | grep -q '^# generated-by: laypnr '
	python3 handoff/abstract.py $< $@

# abstract against the routed layout of the same database
check-lef: $(HANDOFF)/attock_pic.lef $(HANDOFF_WORK)/attock_pic.def scripts/check_lef.py
	python3 scripts/check_lef.py --lef $(HANDOFF)/attock_pic.lef --def $(HANDOFF_WORK)/attock_pic.def

# An engineering change keeps the abstract of release 1.0, which the chip around the block was
# built on.
RELEASE_LEF := views/attock_pic.lef

# Release 2.1 takes release 2.0's place with an abstract of its own routing, so only its geometry
# is held, with LEF_COMPARE=--geometry.
LEF_COMPARE ?=

check-lef-unchanged: $(HANDOFF)/attock_pic.lef $(RELEASE_LEF) scripts/compare_lef.py
	python3 scripts/compare_lef.py --release $(RELEASE_LEF) --lef $(HANDOFF)/attock_pic.lef $(LEF_COMPARE)

# The GDS is the flow's, streamed from its final DEF, which must be the copied database's. A
# release with a fill stage (FILL_STAGE=1 in its release.mk) hands off the GDS with its fill.
HANDOFF_GDS := $(FLOW)/$(if $(filter 1,$(FILL_STAGE)),fill,final).gds
$(HANDOFF)/attock_pic.gds: $(HANDOFF_GDS) $(FLOW)/final.def $(HANDOFF_WORK)/attock_pic.def
	grep -v '^#' $(FLOW)/final.def > $(HANDOFF_WORK)/flow.def
	grep -v '^#' $(HANDOFF_WORK)/attock_pic.def | cmp -s - $(HANDOFF_WORK)/flow.def \
	    || { echo "$(FLOW)/final.def is not the layout of the copied database"; exit 1; }
	cp $< $@

$(HANDOFF)/attock_pic_%.spef: $(HANDOFF_WORK)/nominal.spef handoff/scale_spef.py
	python3 handoff/scale_spef.py $< $@ --capacitance $(capacitance_$*)

# The views are written from each mode's constraints without their driving cells, which would
# otherwise be counted into every arc.
$(HANDOFF_WORK)/views_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -q '^[[:space:]]*set_driving_cell' $@

# each mode's constraints as read on the routed block at the slow corner
$(HANDOFF)/attock_pic_%.sdc: $(HANDOFF_WORK)/attock_pic.odb $(HANDOFF)/attock_pic_slow_1p08V_125C.spef \
        $(HANDOFF_WORK)/views_%.sdc handoff/layout.tcl handoff/constraints.tcl
	MODE=$* LIBERTY="$(call corner_libs,slow_1p08V_125C)" CONSTRAINTS=$(HANDOFF_WORK)/views_$*.sdc \
	    PARASITICS=$(HANDOFF)/attock_pic_slow_1p08V_125C.spef $(call HANDOFF_LAYOUT,constraints,constraints_$*)

# One session for each corner, with that corner's libraries alone: with several loaded, the fast
# view would get the slow clock-to-output.
$(HANDOFF_WORK)/attock_pic_%.lib: $(HANDOFF_WORK)/attock_pic.odb $(HANDOFF)/attock_pic_%.spef \
        $(HANDOFF_WORK)/views_func.sdc handoff/layout.tcl handoff/model.tcl
	CORNER=$* LIBERTY="$(call corner_libs,$*)" CONSTRAINTS=$(HANDOFF_WORK)/views_func.sdc \
	    PARASITICS=$(HANDOFF)/attock_pic_$*.spef $(call HANDOFF_LAYOUT,model,model_$*)
	grep '^insertion:' $(HANDOFF_LOGS)/model_$*.log

# the writer's own files, kept in the work folder
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/attock_pic_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/views_$(mode).sdc)

# The writer's first line gives way to the hand-off's own, as in the abstract.
$(HANDOFF)/attock_pic_%.lib: $(HANDOFF_WORK)/attock_pic_%.lib
	head -1 $< | grep -q '^/\* generated-by: laypnr .*\*/$$'
	{ echo '/* Generated by make handoff from the routed attock_pic database, $* corner. Do not edit. */'; \
	    tail -n +2 $<; } > $@

# Release copies of the abstract and the models, committed in views/ (views/1.1/ for release 1.1)
# and held to the built ones by the sign-off. Only views that pass their own checks are copied.
RELEASE_VIEWS ?= views

views: check-lef check-models $(if $(ECO),check-lef-unchanged)
	mkdir -p $(RELEASE_VIEWS)
	cp $(HANDOFF)/attock_pic.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/attock_pic_$(corner).lib) \
	    $(RELEASE_VIEWS)/

# Release 1.1.1's models on release 1.1's layout, committed in views/1.1.1: the functional ones
# with the block's power, and the shift ones. Release 2.0 gives its own folder in MODEL_VIEWS.
ifneq ($(FULL_VIEW_SET),)
.PHONY: model-views
MODEL_VIEWS ?= views/1.1.1

model-views: check-models check-model-power
	mkdir -p $(MODEL_VIEWS)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_POWER)/attock_pic_$(corner).lib $(HANDOFF)/attock_pic_shift_$(corner).lib) \
	    $(MODEL_VIEWS)/
endif

# four-instance row, timed on the models and on the routed netlists
ROW_RESULTS := $(HANDOFF)/row

$(HANDOFF)/attock_row.v: $(HANDOFF)/attock_pic.lef handoff/row.py
	python3 handoff/row.py netlist $< $@

ROW_TIMING = ROW_NETLIST=$(HANDOFF)/attock_row.v RESULT=$@ laypnr -exit handoff/row_timing.tcl \
    > $(HANDOFF_LOGS)/row_$(notdir $(basename $@)).log 2>&1 \
    || { status=$$?; $(call tool_failed,laypnr,$(HANDOFF_LOGS)/row_$(notdir $(basename $@)).log); }

$(ROW_RESULTS)/%_model.txt: $(HANDOFF)/attock_row.v $(HANDOFF)/attock_pic_%.lib handoff/row.sdc handoff/row_timing.tcl \
        handoff/row_load.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=model LIBERTY="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$*.lib $(HANDOFF)/attock_pic_$*.lib" $(ROW_TIMING)

$(ROW_RESULTS)/%_netlist.txt: $(HANDOFF)/attock_row.v $(HANDOFF)/attock_pic.v $(HANDOFF)/attock_pic_%.spef \
        handoff/row.sdc handoff/row_timing.tcl handoff/row_load.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=netlist LIBERTY="$(call corner_libs,$*)" BLOCK_NETLIST=$(HANDOFF)/attock_pic.v \
	    PARASITICS=$(HANDOFF)/attock_pic_$*.spef $(ROW_TIMING)

row-timing: $(foreach corner,$(HANDOFF_CORNERS),$(ROW_RESULTS)/$(corner)_model.txt $(ROW_RESULTS)/$(corner)_netlist.txt)
	python3 handoff/row.py compare $(ROW_RESULTS) $(HANDOFF_CORNERS) > $(ROW_RESULTS)/summary.txt; \
	status=$$?; cat $(ROW_RESULTS)/summary.txt; exit $$status

# port timing of each model against the routed netlist with the same corner's parasitics
MODEL_CHECKS := $(HANDOFF)/models

$(MODEL_CHECKS)/%.pass: $(HANDOFF)/attock_pic_%.lib $(HANDOFF)/attock_pic.v $(HANDOFF)/attock_pic_%.spef \
        $(HANDOFF)/attock_pic_func.sdc handoff/compare_models.py handoff/port_timing.tcl
	rm -f $@
	mkdir -p $(@D)
	python3 handoff/compare_models.py --corner $* --model $(HANDOFF)/attock_pic_$*.lib \
	    --netlist $(HANDOFF)/attock_pic.v --parasitics $(HANDOFF)/attock_pic_$*.spef \
	    --constraints $(HANDOFF)/attock_pic_func.sdc --work $(MODEL_CHECKS)/$* $(addprefix --liberty ,$(call corner_libs,$*))
	touch $@

check-models: $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_CHECKS)/$(corner).pass)

# Shift views of release 1.1: a Liberty model for each corner, written like the functional ones
# from the test-mode views constraints, in which scan_en and test_mode are timed inputs. Each is
# compared with the routed netlist by check-models, and the row is timed in shift with them.
ifneq ($(FULL_VIEW_SET),)
.PHONY: row-timing-shift

SHIFT_VIEWS_SDC := $(HANDOFF)/attock_pic_shift_views.sdc

# These views are read from the copied database, but depend on the routed netlist, which the same
# extraction writes from it. The fault runs then need only the netlist and the parasitics, and
# never reach back into the layout for a database that their copy leaves out.
$(SHIFT_VIEWS_SDC): $(HANDOFF)/attock_pic.v $(HANDOFF)/attock_pic_slow_1p08V_125C.spef \
        $(HANDOFF_WORK)/views_shift_views.sdc handoff/layout.tcl handoff/constraints.tcl
	MODE=shift_views LIBERTY="$(call corner_libs,slow_1p08V_125C)" CONSTRAINTS=$(HANDOFF_WORK)/views_shift_views.sdc \
	    PARASITICS=$(HANDOFF)/attock_pic_slow_1p08V_125C.spef $(call HANDOFF_LAYOUT,constraints,constraints_shift_views)

# The stem of these rules is the corner alone, so they win over the functional ones above. The
# log is a target too, because the row reads the clock arrivals that it records.
$(HANDOFF_WORK)/attock_pic_shift_%.lib $(HANDOFF_LOGS)/model_shift_%.log: $(HANDOFF)/attock_pic.v \
        $(HANDOFF)/attock_pic_%.spef $(HANDOFF_WORK)/views_shift_views.sdc handoff/layout.tcl handoff/model.tcl
	CORNER=shift_$* LIBERTY="$(call corner_libs,$*)" CONSTRAINTS=$(HANDOFF_WORK)/views_shift_views.sdc \
	    PARASITICS=$(HANDOFF)/attock_pic_$*.spef $(call HANDOFF_LAYOUT,model,model_shift_$*)
	grep '^insertion:' $(HANDOFF_LOGS)/model_shift_$*.log

# Named here so that make keeps them: no other rule lists these views by name.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/attock_pic_shift_$(corner).lib \
    $(HANDOFF)/attock_pic_shift_$(corner).lib $(HANDOFF_LOGS)/model_shift_$(corner).log) \
    $(HANDOFF_WORK)/views_shift_views.sdc $(SHIFT_VIEWS_SDC)

$(HANDOFF)/attock_pic_shift_%.lib: $(HANDOFF_WORK)/attock_pic_shift_%.lib
	head -1 $< | grep -q '^/\* generated-by: laypnr .*\*/$$'
	{ echo '/* Generated by make handoff from the routed attock_pic database, shift mode, $* corner. Do not edit. */'; \
	    tail -n +2 $<; } > $@

$(MODEL_CHECKS)/shift_%.pass: $(HANDOFF)/attock_pic_shift_%.lib $(HANDOFF)/attock_pic.v $(HANDOFF)/attock_pic_%.spef \
        $(SHIFT_VIEWS_SDC) handoff/compare_models.py handoff/port_timing.tcl
	rm -f $@
	mkdir -p $(@D)
	python3 handoff/compare_models.py --corner shift_$* --model $(HANDOFF)/attock_pic_shift_$*.lib \
	    --netlist $(HANDOFF)/attock_pic.v --parasitics $(HANDOFF)/attock_pic_$*.spef \
	    --constraints $(SHIFT_VIEWS_SDC) --work $(MODEL_CHECKS)/shift_$* $(addprefix --liberty ,$(call corner_libs,$*))
	touch $@

check-models: $(foreach corner,$(HANDOFF_CORNERS),$(MODEL_CHECKS)/shift_$(corner).pass)

# the row in shift, on the shift models and on the routed netlists
ROW_SHIFT_RESULTS := $(HANDOFF)/row_shift

# The scan budgets count from the mean clock arrival at an instance's registers, which the shift
# model session of the same corner measured on the routed block.
shift_arrival = $$(sed -n 's/^insertion: shift_$(1) $(2), mean register arrival \([0-9.]*\) ns$$/\1/p' \
    $(HANDOFF_LOGS)/model_shift_$(1).log)

ROW_SHIFT_TIMING = ROW_NETLIST=$(HANDOFF)/attock_row.v RESULT=$@ COMPUTE_ARRIVAL=$(call shift_arrival,$*,clk) \
    RING_ARRIVAL=$(call shift_arrival,$*,ring_clk) laypnr -exit handoff/row_shift_timing.tcl \
    > $(HANDOFF_LOGS)/row_shift_$(notdir $(basename $@)).log 2>&1 \
    || { status=$$?; $(call tool_failed,laypnr,$(HANDOFF_LOGS)/row_shift_$(notdir $(basename $@)).log); }

$(ROW_SHIFT_RESULTS)/%_model.txt: $(HANDOFF)/attock_row.v $(HANDOFF)/attock_pic_shift_%.lib \
        $(HANDOFF_LOGS)/model_shift_%.log handoff/row_shift.sdc handoff/row_shift_timing.tcl handoff/row_load.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=model LIBERTY="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$*.lib $(HANDOFF)/attock_pic_shift_$*.lib" $(ROW_SHIFT_TIMING)

$(ROW_SHIFT_RESULTS)/%_netlist.txt: $(HANDOFF)/attock_row.v $(HANDOFF)/attock_pic.v $(HANDOFF)/attock_pic_%.spef \
        $(HANDOFF_LOGS)/model_shift_%.log handoff/row_shift.sdc handoff/row_shift_timing.tcl handoff/row_load.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW=netlist LIBERTY="$(call corner_libs,$*)" BLOCK_NETLIST=$(HANDOFF)/attock_pic.v \
	    PARASITICS=$(HANDOFF)/attock_pic_$*.spef $(ROW_SHIFT_TIMING)

row-timing-shift: $(foreach corner,$(HANDOFF_CORNERS),$(ROW_SHIFT_RESULTS)/$(corner)_model.txt \
        $(ROW_SHIFT_RESULTS)/$(corner)_netlist.txt)
	python3 handoff/row.py compare --mode shift $(ROW_SHIFT_RESULTS) $(HANDOFF_CORNERS) > $(ROW_SHIFT_RESULTS)/summary.txt; \
	status=$$?; cat $(ROW_SHIFT_RESULTS)/summary.txt; exit $$status
endif

# Slack of release 1.1's clear path, from the register file's access registers to the estimator's
# state and clock gates, at each corner on the routed netlist with that corner's parasitics. The
# check finds the change's own cells by name, so it serves release 1.1's engineering change only,
# and anywhere else the target fails.
ifneq ($(ECO),)
CLEAR_PATH := $(HANDOFF)/clear_path

$(CLEAR_PATH)/%.txt: $(HANDOFF)/attock_pic.v $(HANDOFF)/attock_pic_%.spef $(HANDOFF)/attock_pic_func.sdc \
        handoff/clear_path.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	CORNER=$* LIBERTY="$(call corner_libs,$*)" NETLIST=$(HANDOFF)/attock_pic.v PARASITICS=$(HANDOFF)/attock_pic_$*.spef \
	    CONSTRAINTS=$(HANDOFF)/attock_pic_func.sdc RESULT=$@ laypnr -exit handoff/clear_path.tcl \
	    > $(HANDOFF_LOGS)/clear_path_$*.log 2>&1 \
	    || { status=$$?; $(call tool_failed,laypnr,$(HANDOFF_LOGS)/clear_path_$*.log); }

clear-path: $(foreach corner,$(HANDOFF_CORNERS),$(CLEAR_PATH)/$(corner).txt)
	cat $^
else
clear-path:
	@echo "clear path: only release 1.1's engineering change holds the cells that the check times"; exit 1
endif
