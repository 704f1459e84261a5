# Attock-PIC block build

TOP := attock_pic
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOOLS := tools/tools.mk

# Release 1.0 builds from the sources in place. An engineering change (ECO=eco1 makes release 1.1)
# builds from a patched copy of them, which make eco1-tree writes, and starts from the routed
# database of release 1.0. Its results go to build/eco1, beside those of release 1.0.
ECO ?=
RELEASE_FLOW := build/flow
eco1_release := 1.1
eco1_patch := eco/eco1-estimate-clear.patch

# A release that its own make builds in a patched copy (release 2.0) takes its settings from the
# copy's release.mk, which scripts/eco_tree.py writes.
-include release.mk
ECO_START := $(if $(filter 1,$(RECOVER_STAGE)),recover,route)
TREE_START := $(if $(filter 1,$(SPARE_STAGE)),spares,scan_stitch)

ifeq ($(ECO),)
BUILD := build
DESIGN := design.json
TESTS := tests
BENCH := tb
MODEL := model
RELEASE_VIEWS := views
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff/full
SIGNOFF_QUICK_OUT := build/signoff/quick
else
BUILD := build/$(ECO)
SOURCES := $(BUILD)/tree
DESIGN := $(SOURCES)/design.json
TESTS := $(SOURCES)/tests
BENCH := $(SOURCES)/tb
MODEL := $(SOURCES)/model
RELEASE_VIEWS := views/$($(ECO)_release)
SIGNOFF_CONFIG := signoff/$(TOP)_$(ECO).toml
SIGNOFF_OUT := build/signoff/$(ECO)
SIGNOFF_QUICK_OUT := build/signoff/$(ECO)-quick
ifeq ($(wildcard $(DESIGN)),)
$(error $(DESIGN) is missing: make $(ECO)-tree writes the patched sources)
endif
endif

FLOW := $(BUILD)/flow
CHECKS_DIR := $(BUILD)/checks
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RTL_DIR := $(patsubst %/,%,$(dir $(firstword $(RTL))))
SYNTH_NETLIST := $(FLOW)/synth.v

.PHONY: all synth cells eco final gds equivalence equivalence-synth check-floorplan model-tests scan-shift signoff \
        signoff-quick ci clean FORCE
.DELETE_ON_ERROR:

ifeq ($(ECO),)
.PHONY: floorplan place scan spares clock-tree route recover picture early
all: place
else
all: gds
endif

# Content stamps. A stamp is rewritten only when the hash of its inputs changes, so a stage reruns
# on new content and not on a new date. Each stage's stamp takes in the stamp before it. A missing
# input stops the stamp, and the hashes of the inputs stay beside it.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.inputs
@sha256sum < $@.inputs > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON = flow/setup.tcl constraints/func.sdc $(TOOLS) $(STAGE_SCRIPT)

$(FLOW)/synth.hash: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc $(wildcard constraints/synthesis.sdc) $(TOOLS))
ifeq ($(ECO),)
$(FLOW)/floorplan.hash: $(FLOW)/synth.hash FORCE
	$(call stamp,$< flow/floorplan.tcl $(LAYOUT_COMMON))
$(FLOW)/scan_swap.hash: $(FLOW)/floorplan.hash FORCE
	$(call stamp,$< flow/scan_swap.tcl $(LAYOUT_COMMON))
$(FLOW)/power_grid.hash: $(FLOW)/scan_swap.hash FORCE
	$(call stamp,$< flow/power_grid.tcl $(LAYOUT_COMMON))
$(FLOW)/place.hash: $(FLOW)/power_grid.hash FORCE
	$(call stamp,$< flow/place.tcl $(LAYOUT_COMMON))
$(FLOW)/scan_stitch.hash: $(FLOW)/place.hash FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(LAYOUT_COMMON))
$(FLOW)/spares.hash: $(FLOW)/scan_stitch.hash FORCE
	$(call stamp,$< flow/spares.tcl $(LAYOUT_COMMON))
$(FLOW)/clock_tree.hash: $(FLOW)/$(TREE_START).hash FORCE
	$(call stamp,$< flow/clock_tree.tcl flow/measure.tcl $(LAYOUT_COMMON))
$(FLOW)/global_route.hash: $(FLOW)/clock_tree.hash FORCE
	$(call stamp,$< flow/global_route.tcl flow/measure.tcl $(LAYOUT_COMMON))
$(FLOW)/route.hash: $(FLOW)/global_route.hash FORCE
	$(call stamp,$< flow/route.tcl $(LAYOUT_COMMON))
$(FLOW)/recover.hash: $(FLOW)/route.hash FORCE
	$(call stamp,$< flow/recover.tcl flow/measure.tcl handoff/scale_spef.py $(LAYOUT_COMMON))
ifeq ($(METAL_ECO),)
$(FLOW)/eco.hash: $(FLOW)/$(ECO_START).hash FORCE
	$(call stamp,$< flow/eco.tcl flow/measure.tcl handoff/scale_spef.py $(LAYOUT_COMMON))
else
# A metal-only change (METAL_ECO names its scripts, in a release.mk that also names the routed
# release it changes, METAL_ECO_BASE) starts from that release's final database, and its steps
# are given the patched RTL's netlist too, which they compare with the release's. A change of a
# release that was itself a metal-only change names the floorplan of the layout run under both
# (METAL_ECO_FLOORPLAN) and the spare cells that the earlier change used (METAL_ECO_EARLIER).
METAL_ECO_FLOORPLAN ?= $(METAL_ECO_BASE)/floorplan.def
METAL_ECO_INPUTS = $(wildcard flow/$(METAL_ECO)*.tcl flow/$(METAL_ECO)_change.txt scripts/$(METAL_ECO)_*.py) \
    scripts/check_floorplan.py scripts/spare_map.py flow/measure.tcl handoff/scale_spef.py
$(FLOW)/eco.hash: $(METAL_ECO_BASE)/final.hash $(FLOW)/synth.hash FORCE
	$(call stamp,$(METAL_ECO_BASE)/final.hash $(FLOW)/synth.hash $(METAL_ECO_INPUTS) $(METAL_ECO_EARLIER) $(LAYOUT_COMMON))
endif
else
# The change's stage is given the resynthesized netlist too, so a change of the patched RTL reruns it.
$(FLOW)/eco.hash: $(RELEASE_FLOW)/final.hash $(FLOW)/synth.hash FORCE
	$(call stamp,$(RELEASE_FLOW)/final.hash $(FLOW)/synth.hash flow/$(ECO).tcl flow/measure.tcl \
	    handoff/scale_spef.py $(LAYOUT_COMMON))
endif
$(FLOW)/final.hash: $(FLOW)/eco.hash FORCE
	$(call stamp,$< flow/final.tcl flow/measure.tcl $(LAYOUT_COMMON))
$(FLOW)/gds.hash: $(FLOW)/final.hash FORCE
	$(call stamp,$< flow/merge_gds.py)

include $(TOOLS)
include tools/checks.mk
include tools/power.mk
include tools/handoff.mk
include tools/model_power.mk
include tools/reports.mk
include tools/fill_timing.mk

# stages
synth: $(SYNTH_NETLIST) cells
eco: $(FLOW)/eco.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds $(FLOW)/final.png
ifeq ($(ECO),)
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb picture
scan: $(FLOW)/scan_stitch.odb
spares: $(FLOW)/spares.odb
clock-tree: $(FLOW)/clock_tree.odb
route: $(FLOW)/route.odb
recover: $(FLOW)/recover.odb
picture: $(FLOW)/place.png
endif

# cells by unit
cells: $(FLOW)/unit_cells.txt
	@cat $<
$(FLOW)/unit_cells.txt: $(SYNTH_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py $< $(STDCELL_LIB) $(MACRO_LIBS) > $@

# layout pictures of the placed and the routed block
$(FLOW)/%.png: $(FLOW)/%.odb flow/picture.tcl
	cd $(FLOW) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$*.def PICTURE=$$(realpath .)/$*.png \
	    openroad -no_splash -exit $(CURDIR)/flow/picture.tcl > logs/$*_picture.log 2>&1 \
	    || { status=$$?; $(call tool_failed,openroad,logs/$*_picture.log); }

# GDS from the final DEF and the kit's layouts of the cells and macros
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb ;
$(FLOW)/final.gds: $(FLOW)/gds.hash | $(FLOW)/final.odb
	klayout -zz -r flow/merge_gds.py -rd design=$(FLOW)/final.def -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEFS)" -rd cell_layouts="$(CELL_LAYOUTS)" \
	    -rd top=$(TOP) -rd output=$@ > $(FLOW)/logs/gds.log 2>&1 \
	    || { status=$$?; $(call tool_failed,klayout,$(FLOW)/logs/gds.log); }
	grep '^merge_gds:' $(FLOW)/logs/gds.log

# Fill of a release with a fill stage (FILL_STAGE=1 in its release.mk): the final GDS with fill shapes
# added in its top cell, and the metal fill's boxes, which the fill's timing bound extracts. After a
# metal-only change, FILL_FLAGS='-rd layers="Metal2 Metal3" -rd keep=GDS' fills the changed layers
# again and keeps the base layers' fill of an earlier GDS, as the change's own flow does with the
# layers that its ECO stage lists.
ifneq ($(METAL_ECO),)
FILL_FLAGS = -rd layers="$$(cat $(FLOW)/reports/$(METAL_ECO)_layers.txt)" -rd keep=$(realpath $(METAL_ECO_BASE))/fill.gds
endif
$(FLOW)/fill.hash: $(FLOW)/gds.hash FORCE
	$(call stamp,$< flow/fill.py $(wildcard scripts/kit_tech.py) $(if $(METAL_ECO),$(METAL_ECO_BASE)/fill.gds))
$(FLOW)/fill.gds $(FLOW)/fill_boxes.txt &: $(FLOW)/fill.hash | $(FLOW)/final.gds
	klayout -zz -r flow/fill.py -rd input=$(FLOW)/final.gds -rd design=$(FLOW)/final.def \
	    -rd layer_map=$(PLATFORM)/sg13g2.map -rd lef_files="$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEFS)" \
	    -rd top=$(TOP) -rd output=$(FLOW)/fill.gds -rd boxes=$(FLOW)/fill_boxes.txt $(FILL_FLAGS) \
	    > $(FLOW)/logs/fill.log 2>&1 \
	    || { status=$$?; $(call tool_failed,klayout,$(FLOW)/logs/fill.log); }
	grep '^fill:' $(FLOW)/logs/fill.log

.PHONY: fill density
fill: $(FLOW)/fill.gds

# Density of each layer of the kit's density rules on the GDS with its fill, globally and in 800 um
# windows, for the run record. The kit's rules themselves run in sign-off's density variant.
density: $(FLOW)/fill.gds
	@mkdir -p $(FLOW)/reports
	python3 scripts/density.py $< --top $(TOP) > $(FLOW)/reports/density.txt
	cat $(FLOW)/reports/density.txt

ifeq ($(ECO),)
# DEFs and netlists written beside each stage's database
$(FLOW)/floorplan.def: $(FLOW)/floorplan.odb ;
$(FLOW)/place.def $(FLOW)/place.v: $(FLOW)/place.odb ;
$(FLOW)/scan_stitch.def $(FLOW)/scan_stitch.v: $(FLOW)/scan_stitch.odb ;
$(FLOW)/spares.def $(FLOW)/spares.v: $(FLOW)/spares.odb ;

# constraints and placement against the limits, before routing
early: $(FLOW)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/place.def --out build/signoff/$(TOP).early

ifeq ($(METAL_ECO),)
$(FLOW)/scan_lengths.mem: $(FLOW)/scan_stitch.odb ;

# placed design and flow settings against the floorplan and scan targets
FLOORPLAN_CHECK := --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/place.def --stitched $(FLOW)/scan_stitch.def
check-floorplan: $(FLOW)/place.odb $(FLOW)/scan_stitch.odb
else
# A metal-only change has no stitching stage: its chain table is traced from its routed DEF, and
# its layout is held to the floorplan of the release it changes.
$(FLOW)/scan_lengths.mem $(FLOW)/scan_chains.txt &: $(FLOW)/final.def scripts/scan_table.py
	python3 scripts/scan_table.py $< --settings flow/setup.tcl $(addprefix --lef ,$(CELL_LEFS)) \
	    --chains $(FLOW)/scan_chains.txt --lengths $(FLOW)/scan_lengths.mem

FLOORPLAN_CHECK := --floorplan $(METAL_ECO_FLOORPLAN) --placed $(FLOW)/final.def --stitched $(FLOW)/final.def
check-floorplan: $(FLOW)/final.def
SPARE_MAP_FLAGS += --used $(FLOW)/$(METAL_ECO)_used.txt

# Close-up of the change: the spare cells it used and the wire it added on each metal layer
.PHONY: change-picture
change-picture: $(FLOW)/$(METAL_ECO)_change.png
$(FLOW)/$(METAL_ECO)_change.png: $(FLOW)/final.def $(FLOW)/$(METAL_ECO)_used.txt flow/$(METAL_ECO)_picture.py
	klayout -zz -r flow/$(METAL_ECO)_picture.py -rd release=$(METAL_ECO_BASE)/final.def -rd design=$< \
	    -rd lef_files="$(CELL_LEFS)" -rd used=$(FLOW)/$(METAL_ECO)_used.txt \
	    -rd changed=$(FLOW)/$(METAL_ECO)/changed_nets.txt $(if $(METAL_ECO_EARLIER),-rd earlier=$(METAL_ECO_EARLIER)) \
	    -rd output=$@ > $(FLOW)/logs/$(METAL_ECO)_picture.log 2>&1 \
	    || { status=$$?; $(call tool_failed,klayout,$(FLOW)/logs/$(METAL_ECO)_picture.log); }
	grep '^$(METAL_ECO) picture:' $(FLOW)/logs/$(METAL_ECO)_picture.log

# The masks that the change needs, from a layer-by-layer difference of the two filled GDS files: no
# layer below Metal1 may differ.
.PHONY: mask-list
mask-list: $(FLOW)/fill.gds scripts/mask_list.py
	@mkdir -p $(FLOW)/reports
	python3 scripts/mask_list.py $(METAL_ECO_BASE)/fill.gds $< $(MASK_LIST_FLAGS) > $(FLOW)/reports/mask_list.txt; \
	    status=$$?; cat $(FLOW)/reports/mask_list.txt; exit $$status
endif
else
# No flop is added, so the chains keep the lengths of release 1.0.
$(FLOW)/scan_lengths.mem: $(RELEASE_FLOW)/scan_lengths.mem
	cp $< $@

# the cells that the change added, over the cells and macros of release 1.0
gds: $(FLOW)/$(ECO)_cells.png
$(FLOW)/reports/$(ECO)_cells.txt: $(FLOW)/eco.odb ;
$(FLOW)/$(ECO)_cells.png: $(FLOW)/final.def $(FLOW)/reports/$(ECO)_cells.txt flow/$(ECO)_picture.py
	klayout -zz -r flow/$(ECO)_picture.py -rd design=$(FLOW)/final.def -rd lef_files="$(CELL_LEFS)" \
	    -rd added=$(FLOW)/reports/$(ECO)_cells.txt -rd output=$@ > $(FLOW)/logs/$(ECO)_picture.log 2>&1 \
	    || { status=$$?; $(call tool_failed,klayout,$(FLOW)/logs/$(ECO)_picture.log); }
	grep '^$(ECO) picture:' $(FLOW)/logs/$(ECO)_picture.log

# The change's layout, placed and stitched as routed, against the floorplan of release 1.0.
FLOORPLAN_CHECK := --floorplan $(RELEASE_FLOW)/floorplan.def --placed $(FLOW)/final.def --stitched $(FLOW)/final.def
check-floorplan: $(RELEASE_FLOW)/floorplan.def $(FLOW)/final.def
endif
check-floorplan:
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK) --settings flow/setup.tcl $(addprefix --lef ,$(CELL_LEFS))

# Spare islands of the routed layout for the integration notes, and the reach of each kind of spare
# cell from the logic, where the flow has a spare stage. SPARE_MAP_FLAGS takes --drop-island NAME
# for a fault.
.PHONY: spare-map
spare-map: $(FLOW)/final.def
	@mkdir -p $(FLOW)/reports
	python3 scripts/spare_map.py $< $(addprefix --lef ,$(CELL_LEFS)) --settings flow/setup.tcl \
	    --table $(FLOW)/reports/spare_map.rst $(SPARE_MAP_FLAGS)

# Register-to-register stages over the logic budget at placement, where the flow holds the report
# script (release 2.0's does)
.PHONY: stage-budget
stage-budget: $(FLOW)/place.odb flow/stage_budget.tcl
	$(call LAYOUT,stage_budget)
	grep '^stage_budget:' $(FLOW)/logs/stage_budget.log

# Macro clock leads on sign-off's slow-corner parasitics (SLOW_SPEF), where the flow holds the
# script (release 2.0's does)
.PHONY: macro-leads
macro-leads: $(FLOW)/final.odb flow/macro_leads.tcl
	test -f "$(SLOW_SPEF)" || { echo "SLOW_SPEF names no file: '$(SLOW_SPEF)'"; exit 1; }
	$(call LAYOUT,macro_leads,SLOW_SPEF=$(SLOW_SPEF))
	grep '^macro_leads:' $(FLOW)/logs/macro_leads.log

# landing checks
QUICK_CHECKS := lock,design,bench,coverage,mutants

model-tests:
	cd $(MODEL) && python3 -m unittest discover -s tests

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only $(QUICK_CHECKS) --out $(SIGNOFF_QUICK_OUT)

# The parts of the releases run side by side, and each keeps its output together. Release 1.1.2 has
# taken release 1.1.1's place, so release 1.1's engineering change (make eco1-ci, eco1-signoff) is no
# longer part of the landing check or of make signoff; its patch still gives the later releases'
# sources.
ifeq ($(ECO),)
CI_PARTS = model-tests unit-benches signoff-quick place equivalence early check-floorplan \
    $(addsuffix -ci,$(COPY_RELEASES))

ci:
	$(MAKE) --no-print-directory -j3 -Orecurse $(CI_PARTS)
else
ci: model-tests unit-benches signoff-quick
endif

# The hand-off first, since sign-off holds the committed views to it, then the built files that the
# faults take as given, then the whole sign-off and the own checks of the targets that it does not
# measure, each in a make call of its own. Every part runs, and the target fails if any of them
# does. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and RUN names the run in the hand-off's manifest.
# A fault runs in a copy of the build folder as it stands, and make there is told not to rebuild
# what the fault names, so every such file must exist before the sign-off starts.
# Release 1.1's models take their power from the idle-power check's analysis, so that check runs
# ahead of the hand-off there.
OWN_CHECKS := "checks scan-shift check-floorplan SCAN_NETLIST=$(FLOW)/final.v" "row-timing check-models"
ifeq ($(ECO),)
OWN_CHECKS += "idle-power POWER_STAGE=final"
else
FIRST_CHECKS := "idle-power POWER_STAGE=final"
OWN_CHECKS += xcheck-netlist "gated-flops GATED_NETLIST=$(FLOW)/final.v" check-lef-unchanged equivalence clear-path \
    check-layout-unchanged row-timing-shift check-model-power
endif

define release_signoff
	status=0; for check in $(FIRST_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	inputs=$$(python3 scripts/fault_inputs.py $(SIGNOFF_CONFIG)) && $(MAKE) --no-print-directory $$inputs || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
endef

# Release 1.0's target runs the sign-offs of the releases built from copies (2.0, 2.1, 2.2, 2.2.1,
# 1.1.2 and 2.2.2) and the density variants of 2.2, 2.2.1 and 2.2.2 beside its own, two at a time
# unless SIGNOFF_JOBS says otherwise, since one whole sign-off takes up to 13 GB. Each part's output comes out in one piece when it ends, and every part runs
# whatever another gives.
SIGNOFF_JOBS ?= 2

# The patched copies are written first, so that no two parts write one at the same time.
ifeq ($(ECO),)
.PHONY: release-1.0-signoff
# A release with variants has its layout made first, so that its variants and its own sign-off
# read the same files and no two parts build them at once.
VARIANT_RELEASES = $(foreach release,$(COPY_RELEASES),$(if $($(release)_variants),$(release)))

signoff: gds eco1-tree $(addsuffix -tree,$(COPY_RELEASES))
	$(MAKE) --no-print-directory $(addsuffix -layout,$(VARIANT_RELEASES))
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) -Orecurse release-1.0-signoff \
	    $(addsuffix -signoff,$(COPY_RELEASES)) $(addsuffix -variants,$(VARIANT_RELEASES))

release-1.0-signoff: gds
	$(release_signoff)
else
signoff: gds
	$(release_signoff)
endif

# Release 1.1.1 keeps release 1.1's layout, so the layout views of the hand-off (GDS, abstract,
# routed netlist and parasitics) must equal those of release 1.1's release run byte for byte. The
# GDS is compared with its dates taken as zero, since every merge stamps the time it ran.
ifneq ($(ECO),)
.PHONY: check-layout-unchanged
check-layout-unchanged: $(HANDOFF)/manifest.json scripts/layout_sums.py handoff/release_1.1.sha256
	python3 scripts/layout_sums.py check --folder $(HANDOFF) --sums handoff/release_1.1.sha256
endif

# Release 1.1. The patched copy holds every file of the project but the build and git folders,
# with the patch applied and the bench's case files written again by its own model. A change of
# any of those files or of the patch writes it again.
ifeq ($(ECO),)
ECO1_TREE := build/eco1/tree
ECO1 := $(MAKE) --no-print-directory ECO=eco1
PROJECT_FILES = $(shell python3 scripts/eco_tree.py files)

.PHONY: eco1-tree eco1-synth eco1-ci

eco1-tree: $(ECO1_TREE)/design.json
$(ECO1_TREE).hash: FORCE
	$(call stamp,$(PROJECT_FILES))
$(ECO1_TREE)/design.json: $(ECO1_TREE).hash
	python3 scripts/eco_tree.py write --patch $(eco1_patch) --out $(ECO1_TREE)

# synthesis of the patched RTL and its equivalence with it
eco1-synth: eco1-tree
	$(ECO1) synth equivalence-synth

eco1-ci: eco1-tree
	$(ECO1) ci

# Any other target of release 1.1 (eco1-gds, eco1-handoff, eco1-views, eco1-signoff), once the
# patched copy and the routed database of release 1.0 are up to date.
eco1-%: eco1-tree $(FLOW)/final.odb
	$(ECO1) $*
endif

# Power by unit and group of a routed release, read from sign-off's power run at the typical
# corner. Each release's section gives it the run, the netlist and the period, as release 2.0's
# r2-power-units does, and a second --release prints two releases side by side.
POWER_UNIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_UNITS = python3 scripts/power_units.py $(addprefix --liberty ,$(POWER_UNIT_LIBS))
design_period = $(shell python3 -c "import json; print(json.load(open('$(1)'))['clocks'][0]['period_ns'])")

# Releases 2.0 onwards build from copies of their own: the sources of the release before with the
# release's change on top, in build/NAME/tree. Each copy is a whole project that its own make builds
# as release 1.0 is built, with its build folder linked to build/NAME, and sign-off reads the copy's
# design description rebased to the project's root from build/NAME/design.json. One recipe below
# serves every such release, and the settings after it give each one's differences.
ifeq ($(ECO),)
TREE_SLOW_SPEF := build/parasitics/slow_1p08V_125C.spef

define release_copy
.PHONY: $(1)-tree $(1)-early $(1)-quick $(1)-ci check-$(1)-bench $(1)-signoff $(1)-macro-leads \
    $(1)-worst-paths $(1)-views $(1)-picture $(1)-power-units $(1)-layout-unchanged $(1)-layout $(1)-variants
$(1)_MAKE = $$(MAKE) --no-print-directory -C build/$(1)/tree PROJECT_ROOT=$$(CURDIR)

$(1)-tree: build/$(1)/tree/design.json
build/$(1)/tree.hash: FORCE
	$$(call stamp,$$(PROJECT_FILES))
build/$(1)/tree/design.json: build/$(1)/tree.hash
	python3 scripts/eco_tree.py write $$(addprefix --patch ,$$($(1)_patches)) --out build/$(1)/tree \
	    --design-out build/$(1)/design.json $$($(1)_settings)
	ln -sfn .. build/$(1)/tree/build

$(1)-early: $(1)-tree
	$$($(1)_MAKE) place
	signoff run $$($(1)_signoff) --early build/$(1)/flow/place.def --out build/signoff/$(1).early

$(1)-quick: $(1)-tree
	signoff run $$($(1)_signoff) --only $$(QUICK_CHECKS) --out build/signoff/$(1)-quick

# judged by release 1.1's top-level testbench and cases, unchanged, unless the release changes them
check-$(1)-bench: $(1)-tree eco1-tree
	$$(if $$($(1)_own_bench),@echo "release $$($(1)_version) has a testbench of its own",python3 scripts/same_bench.py --reference $$(ECO1_TREE) --copy build/$(1)/tree)

$(1)-ci: check-$(1)-bench $(1)-quick $$(if $$($(1)_own_layout_ci),,$(1)-early)
	$$($(1)_MAKE) $$(or $$($(1)_ci_checks),model-tests unit-benches stage-budget equivalence check-floorplan)

# Sign-off's slow-corner parasitics of the routed layout, which the macro-lead check and the worst
# paths read, come from a parasitics-only run made before the whole sign-off. The whole run empties
# its output folder first, and the macro-lead fault runs in a copy of the build that holds no
# sign-off output folder, so the file is copied out of the run's folder.
build/$(1)/parasitics/signoff.hash: FORCE
	$$(call stamp,build/$(1)/flow/final.def $$($(1)_signoff))
build/$(1)/parasitics/slow_1p08V_125C.spef: build/$(1)/parasitics/signoff.hash
	signoff run $$($(1)_signoff) --only parasitics --out build/$(1)/parasitics/signoff
	cp build/$(1)/parasitics/signoff/parasitics/$$(@F) $$@

# The layout, its hand-off, the parasitics above, the whole sign-off and the own checks of the
# targets that sign-off does not measure. Every part runs, and the target fails if any of them
# does. The hand-off comes ahead of the sign-off, which holds the release's views to it, and its
# models take their power from the idle-power check. The faults run make inside the copy, which
# the project's make cannot be asked for, so their inputs are only required to exist.
$(1)-signoff: $(1)-tree
	$$($(1)_MAKE) $$($(1)_layout)
	status=0; $$($(1)_MAKE) idle-power POWER_STAGE=final || status=1; \
	$$($(1)_MAKE) handoff || status=1; \
	$$(MAKE) --no-print-directory build/$(1)/parasitics/slow_1p08V_125C.spef || status=1; \
	$$(if $$($(1)_own_bench),,$$(MAKE) --no-print-directory check-$(1)-bench || status=1;) \
	python3 scripts/fault_inputs.py --present $$($(1)_signoff) > /dev/null || status=1; \
	signoff run $$($(1)_signoff) --out build/signoff/$(1) $$(SIGNOFF_FLAGS) || status=1; \
	for check in $$($(1)_own_checks); do $$($(1)_MAKE) $$$$check || status=1; done; \
	$$(if $$($(1)_layout_sums),$$(MAKE) --no-print-directory $(1)-layout-unchanged || status=1;) \
	exit $$$$status

# A release that is handed off keeps its layout: its layout views (GDS with its dates taken as zero,
# abstract, routed netlist and parasitics) are held to the sums of its release run.
$(1)-layout-unchanged: build/$(1)/handoff/manifest.json scripts/layout_sums.py $$($(1)_layout_sums)
	python3 scripts/layout_sums.py check --folder build/$(1)/handoff --sums $$($(1)_layout_sums)

# the layout alone, which the release's sign-off variants read beside its own sign-off
$(1)-layout: $(1)-tree
	$$($(1)_MAKE) $$($(1)_layout)

# Variants of the release's configuration (the kit's density rules on, for release 2.2) run on the
# same layout without the release bars, since each keeps a pending row of its own.
$(1)-variants: $(1)-tree
	status=0; for variant in $$($(1)_variants); do \
	    signoff run signoff/$$$$variant.toml --out build/signoff/$$$$variant $$(filter-out --release,$$(SIGNOFF_FLAGS)) \
	        || status=1; \
	done; exit $$$$status

$(1)-macro-leads: $(1)-tree build/$(1)/parasitics/slow_1p08V_125C.spef
	$$($(1)_MAKE) macro-leads SLOW_SPEF=$$(TREE_SLOW_SPEF)

# the ten worst setup paths on the same parasitics
$(1)-worst-paths: $(1)-tree build/$(1)/parasitics/slow_1p08V_125C.spef
	$$($(1)_MAKE) worst-paths SLOW_SPEF=$$(TREE_SLOW_SPEF)

# The release's views, copied once their own checks pass: the abstract, the functional models with
# power and the shift models.
$(1)-views: $(1)-tree
	$$($(1)_MAKE) check-lef $$($(1)_view_checks) model-views MODEL_VIEWS=$$(CURDIR)/views/$$($(1)_version)
	cp build/$(1)/handoff/attock_pic.lef views/$$($(1)_version)/

# The README's picture of the routed block, cut to 64 colours so that it stays small
$(1)-picture: $(1)-tree
	$$($(1)_MAKE) build/flow/final.png
	convert build/$(1)/flow/final.png -background white -alpha remove -strip -colors 64 PNG8:$$($(1)_picture)

# Workload power by unit and group, with the clock tree by level, read from sign-off's power run
# at the typical corner, and beside the release before where one is named. The power run is made
# again when the routed layout, the netlist or the configuration changes in content.
build/$(1)/power/signoff.hash: FORCE
	$$(call stamp,build/$(1)/flow/final.def build/$(1)/flow/final.v build/$(1)/design.json $$($(1)_signoff))
build/signoff/$(1)-power/report.json: build/$(1)/power/signoff.hash
	signoff run $$($(1)_signoff) --only power --out build/signoff/$(1)-power

build/$(1)/power/units.txt: build/signoff/$(1)-power/report.json build/$(1)/power/signoff.hash \
        scripts/power_units.py scripts/gated_flops.py
	$$(POWER_UNITS) --release $$($(1)_version) build/signoff/$(1)-power build/$(1)/flow/final.v \
	    $$(call design_period,build/$(1)/design.json) > $$@

ifneq ($$($(1)_power_before),)
build/$(1)/power/against_$$($$($(1)_power_before)_version).txt: build/$$($(1)_power_before)/power/units.txt \
        build/$(1)/power/units.txt
	$$(POWER_UNITS) --release $$($$($(1)_power_before)_version) build/signoff/$$($(1)_power_before)-power \
	    build/$$($(1)_power_before)/flow/final.v $$(call design_period,build/$$($(1)_power_before)/design.json) \
	    --release $$($(1)_version) build/signoff/$(1)-power build/$(1)/flow/final.v \
	    $$(call design_period,build/$(1)/design.json) > $$@
endif

$(1)-power-units: build/$(1)/power/units.txt $$(if $$($(1)_power_before),build/$(1)/power/against_$$($$($(1)_power_before)_version).txt)

# Any other target of the release (r2-synth, r21-place, r21-gds, r2-checks), made in the copy.
$(1)-%: $(1)-tree
	$$($(1)_MAKE) $$*
endef

# Release 2.0, the 137.63 MHz speed grade: release 1.1's sources with the speed grade's change
r2_version := 2.0
r2_patches := $(eco1_patch) release2/speed-grade.patch
r2_settings := --setting FULL_VIEW_SET=1 --setting 'MODEL_POWER_NOTES_SECTION=Power at 137.63 MHz'
r2_signoff := signoff/$(TOP)_137m.toml
r2_layout := gds
r2_own_checks := "checks scan-shift check-floorplan SCAN_NETLIST=build/flow/final.v" \
    "gated-flops GATED_NETLIST=build/flow/final.v" xcheck-netlist \
    "xcheck-netlist XCHECK_NETLIST=build/flow/final.v" "macro-leads SLOW_SPEF=$(TREE_SLOW_SPEF)" \
    "worst-paths SLOW_SPEF=$(TREE_SLOW_SPEF)" "row-timing check-models" row-timing-shift check-model-power
r2_view_checks :=
r2_picture := doc/images/attock_pic_137m_routed.png
r2_power_before :=
r2_layout_sums := handoff/release_2.0.sha256

# Release 2.1, the speed grade at release 1.1's energy per cycle: release 2.0's sources with its own
# change. It drops into release 2.0's place in the chip, so its abstract is held to views/2.0's.
r21_version := 2.1
r21_patches := $(r2_patches) release2/power-recovery.patch
r21_settings := --setting FULL_VIEW_SET=1 --setting RECOVER_STAGE=1 --setting 'MODEL_POWER_NOTES_SECTION=Power of release 2.1'
r21_signoff := signoff/$(TOP)_137m_lp.toml
r21_layout := gds
r21_lef_unchanged := check-lef-unchanged RELEASE_LEF=views/2.0/attock_pic.lef LEF_COMPARE=--geometry
r21_own_checks := $(r2_own_checks) "$(r21_lef_unchanged)" unit-benches
r21_view_checks := $(r21_lef_unchanged)
r21_picture := doc/images/attock_pic_137m_lp_routed.png
r21_power_before := r2
r21_layout_sums := handoff/release_2.1.sha256

# Release 2.2, the tape-out base of the grade: release 2.1's sources with spare-cell islands, inserted
# by a stage of their own after scan stitching, and fill, added to the final GDS by a stage after
# the final one. Its abstract is held to views/2.0's, as release 2.1's is. The kit's density rules
# run in a variant of its configuration, on the same GDS.
r22_version := 2.2
r22_patches := $(r21_patches) release2/tapeout-base.patch
r22_settings := --setting FULL_VIEW_SET=1 --setting RECOVER_STAGE=1 --setting SPARE_STAGE=1 --setting FILL_STAGE=1 \
    --setting 'MODEL_POWER_NOTES_SECTION=Power of release 2.2'
r22_signoff := signoff/$(TOP)_137m_base.toml
r22_layout := gds fill
r22_own_checks := $(r21_own_checks) spare-map
r22_view_checks := $(r21_lef_unchanged)
r22_picture := doc/images/attock_pic_137m_base_routed.png
r22_power_before := r21
r22_layout_sums :=
r22_variants := $(TOP)_137m_base_density

# Release 2.2.1, one start strobe per held win_start level, as a metal-only change of release 2.2: its
# RTL, documents, model and benches are release 2.2's with the patches of eco/eco2-start-level, and
# its layout is release 2.2's routed database with spare cells wired by metal and vias (METAL_ECO),
# filled again on the metal layers the change touched. It takes release 2.2's place in the row, so
# its abstract is held to views/2.0's too, and its mask list to release 2.2's GDS.
r221_version := 2.2.1
r221_patches := $(r22_patches) $(sort $(wildcard eco/eco2-start-level/*.patch))
r221_settings := --setting FULL_VIEW_SET=1 --setting RECOVER_STAGE=1 --setting SPARE_STAGE=1 --setting FILL_STAGE=1 \
    --setting METAL_ECO=eco2 --setting METAL_ECO_BASE=build/../r22/flow \
    --setting 'MODEL_POWER_NOTES_SECTION=Power of release 2.2.1'
r221_signoff := signoff/$(TOP)_137m_eco2.toml
r221_layout := gds fill build/flow/scan_lengths.mem
r221_own_checks := $(r22_own_checks) mask-list
r221_view_checks := $(r21_lef_unchanged)
r221_picture := doc/images/attock_pic_137m_eco2_routed.png
r221_power_before := r22
r221_layout_sums :=
r221_variants := $(TOP)_137m_eco2_density
r221_own_bench := 1
r221_own_layout_ci := 1
r221_ci_checks := model-tests unit-benches

# The ring node's answer to a short read frame, mended in both speed grades. Its RTL and unit bench
# change in both; each grade has its own documents and flow.
RING_REPLY_PATCHES := eco/ring-reply/1-rtl.patch eco/ring-reply/2-benches.patch

# Release 1.1.2, the 117.96 MHz macro with the mend: release 1.1's sources with the ring patches, laid
# out anew by release 1.0's flow. It takes release 1.1.1's place in the row, so its abstract is held to
# views/1.1's. Its clear logic is synthesized with the rest, so sign-off's slack times the clear path,
# and release 1.1's clear-path check, which finds that change's own cells, has nothing to time here.
r112_version := 1.1.2
r112_patches := $(eco1_patch) $(RING_REPLY_PATCHES) $(sort $(wildcard eco/ring-reply/1.1.2/*.patch))
r112_settings := --setting FULL_VIEW_SET=1 --setting 'MODEL_POWER_NOTES_SECTION=Power of release 1.1.2'
r112_signoff := signoff/$(TOP)_r112.toml
r112_layout := gds
r112_lef_unchanged := check-lef-unchanged RELEASE_LEF=views/1.1/attock_pic.lef LEF_COMPARE=--geometry
r112_own_checks := "checks scan-shift check-floorplan SCAN_NETLIST=build/flow/final.v" \
    "gated-flops GATED_NETLIST=build/flow/final.v" xcheck-netlist "xcheck-netlist XCHECK_NETLIST=build/flow/final.v" \
    "row-timing check-models" row-timing-shift check-model-power "$(r112_lef_unchanged)" unit-benches
r112_view_checks := $(r112_lef_unchanged)
r112_picture := doc/images/attock_pic_r112_routed.png
r112_power_before :=
r112_layout_sums :=
r112_ci_checks := model-tests unit-benches equivalence check-floorplan

# Release 2.2.2, the 137.63 MHz grade with the mend, as a metal-only change of release 2.2.1 on three
# more spare cells: its sources are release 2.2.1's with the ring patches, and its layout is release
# 2.2.1's routed database with the change's cells wired by metal and vias. It takes release 2.2.1's
# place in the row, so its abstract is held to views/2.0's, and its mask list to release 2.2.1's GDS.
r222_version := 2.2.2
r222_patches := $(r221_patches) $(RING_REPLY_PATCHES) $(sort $(wildcard eco/ring-reply/2.2.2/*.patch))
r222_settings := --setting FULL_VIEW_SET=1 --setting RECOVER_STAGE=1 --setting SPARE_STAGE=1 --setting FILL_STAGE=1 \
    --setting METAL_ECO=eco2 --setting METAL_ECO_BASE=build/../r221/flow \
    --setting METAL_ECO_FLOORPLAN=build/../r22/flow/floorplan.def \
    --setting METAL_ECO_EARLIER=build/../r221/flow/eco2_used.txt \
    --setting 'MODEL_POWER_NOTES_SECTION=Power of release 2.2.2'
r222_signoff := signoff/$(TOP)_137m_eco3.toml
r222_layout := gds fill build/flow/scan_lengths.mem
r222_own_checks := $(r221_own_checks)
r222_view_checks := $(r21_lef_unchanged)
r222_picture := doc/images/attock_pic_137m_eco3_routed.png
r222_power_before := r221
r222_layout_sums :=
r222_variants := $(TOP)_137m_eco3_density
r222_own_bench := 1
r222_own_layout_ci := 1
r222_ci_checks := model-tests unit-benches

COPY_RELEASES := r2 r21 r22 r221 r112 r222
$(foreach release,$(COPY_RELEASES),$(eval $(call release_copy,$(release))))

# Full-load power by group of releases 1.1 and 2.0, from the idle-power runs on their final layouts
ECO1_POWER := build/eco1/power/final
.PHONY: r2-power-groups
r2-power-groups:
	python3 scripts/power_groups.py --release 1.1 $(ECO1_POWER) $(ECO1_TREE)/design.json \
	    --release 2.0 build/r2/power/final build/r2/design.json
endif

clean:
	rm -rf $(FLOW)
