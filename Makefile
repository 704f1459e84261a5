# Attock-PIC block build

TOP := attock_pic
FLOW := build/flow
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_NETLIST := $(FLOW)/synth.v
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOOLS := tools/tools.mk

.PHONY: all synth cells floorplan place scan clock-tree route eco final gds picture equivalence equivalence-synth early \
        check-floorplan model-tests scan-shift signoff signoff-quick ci clean FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps. A stamp is rewritten only when the hash of its inputs changes, so a stage reruns
# on new content and not on a new date. Each stage's stamp takes in the stamp before it.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON = flow/setup.tcl constraints/func.sdc $(TOOLS) $(STAGE_SCRIPT)

$(FLOW)/synth.hash: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc $(TOOLS))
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
$(FLOW)/clock_tree.hash: $(FLOW)/scan_stitch.hash FORCE
	$(call stamp,$< flow/clock_tree.tcl flow/measure.tcl $(LAYOUT_COMMON))
$(FLOW)/global_route.hash: $(FLOW)/clock_tree.hash FORCE
	$(call stamp,$< flow/global_route.tcl flow/measure.tcl $(LAYOUT_COMMON))
$(FLOW)/route.hash: $(FLOW)/global_route.hash FORCE
	$(call stamp,$< flow/route.tcl $(LAYOUT_COMMON))
$(FLOW)/eco.hash: $(FLOW)/route.hash FORCE
	$(call stamp,$< flow/eco.tcl flow/measure.tcl handoff/scale_spef.py $(LAYOUT_COMMON))
$(FLOW)/final.hash: $(FLOW)/eco.hash FORCE
	$(call stamp,$< flow/final.tcl flow/measure.tcl $(LAYOUT_COMMON))
$(FLOW)/gds.hash: $(FLOW)/final.hash FORCE
	$(call stamp,$< flow/merge_gds.py)

include $(TOOLS)
include tools/checks.mk
include tools/power.mk
include tools/handoff.mk

# stages
synth: $(SYNTH_NETLIST) cells
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb picture
scan: $(FLOW)/scan_stitch.odb
clock-tree: $(FLOW)/clock_tree.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds $(FLOW)/final.png

# cells by unit
cells: $(FLOW)/unit_cells.txt
	@cat $<
$(FLOW)/unit_cells.txt: $(SYNTH_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py $< $(STDCELL_LIB) $(MACRO_LIBS) > $@

# layout pictures of the placed and the routed block
picture: $(FLOW)/place.png
$(FLOW)/%.png: $(FLOW)/%.odb flow/picture.tcl
	cd $(FLOW) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$*.def PICTURE=$$(realpath .)/$*.png \
	    openroad -no_splash -exit $(CURDIR)/flow/picture.tcl > logs/$*_picture.log 2>&1 \
	    || { tail -20 logs/$*_picture.log; exit 1; }

# GDS from the final DEF and the kit's layouts of the cells and macros
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb ;
$(FLOW)/scan_lengths.mem: $(FLOW)/scan_stitch.odb ;
$(FLOW)/final.gds: $(FLOW)/gds.hash | $(FLOW)/final.odb
	klayout -zz -r flow/merge_gds.py -rd design=$(FLOW)/final.def -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lef_files="$(PLATFORM)/lef/sg13g2_tech.lef $(CELL_LEFS)" -rd cell_layouts="$(CELL_LAYOUTS)" \
	    -rd top=$(TOP) -rd output=$@ > $(FLOW)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/logs/gds.log; exit 1; }
	grep '^merge_gds:' $(FLOW)/logs/gds.log

# DEFs and netlists written beside each stage's database
$(FLOW)/floorplan.def: $(FLOW)/floorplan.odb ;
$(FLOW)/place.def $(FLOW)/place.v: $(FLOW)/place.odb ;
$(FLOW)/scan_stitch.def $(FLOW)/scan_stitch.v: $(FLOW)/scan_stitch.odb ;

# constraints and placement against the limits, before routing
early: $(FLOW)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/place.def --out build/signoff/$(TOP).early

# placed design and flow settings against the floorplan and scan targets
check-floorplan: $(FLOW)/place.odb $(FLOW)/scan_stitch.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/place.def \
	    --stitched $(FLOW)/scan_stitch.def --settings flow/setup.tcl $(addprefix --lef ,$(CELL_LEFS))

# landing checks
model-tests:
	cd model && python3 -m unittest discover -s tests

signoff-quick:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/quick

ci: model-tests unit-benches signoff-quick place equivalence early check-floorplan

# The hand-off first, since sign-off holds the committed views to it, then the whole sign-off and
# the own checks of the targets that it does not measure. Every part runs, and the target fails
# if any of them does. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and RUN names the run in
# the hand-off's manifest.
signoff: gds
	$(MAKE) --no-print-directory handoff; status=$$?; \
	signoff run signoff/$(TOP).toml --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks scan-shift check-floorplan SCAN_NETLIST=$(FLOW)/final.v || status=1; \
	$(MAKE) --no-print-directory idle-power POWER_STAGE=final || status=1; \
	$(MAKE) --no-print-directory row-timing check-models || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)
