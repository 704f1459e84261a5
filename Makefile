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

.PHONY: all synth cells floorplan place picture eqcheck eqcheck-synth early check-floorplan model-tests signoff-quick ci clean FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps. A stamp is rewritten only when the hash of its inputs changes, so a stage reruns
# on new content and not on a new date. Each stage's stamp takes in the stamp before it.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/setup.tcl constraints/func.sdc $(TOOLS) tools/laypnr_stage.tcl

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

include $(TOOLS)
include tools/checks.mk

# stages
synth: $(SYNTH_NETLIST) cells
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb picture

# cells by unit
cells: $(FLOW)/unit_cells.txt
	@cat $<
$(FLOW)/unit_cells.txt: $(SYNTH_NETLIST) scripts/unit_cells.py
	python3 scripts/unit_cells.py $< $(STDCELL_LIB) $(MACRO_LIBS) > $@

# layout picture
picture: $(FLOW)/place.png
$(FLOW)/place.png: $(FLOW)/place.odb flow/picture.tcl
	cd $(FLOW) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=place.def PICTURE=$$(realpath .)/place.png \
	    openroad -no_splash -exit $(CURDIR)/flow/picture.tcl > logs/picture.log 2>&1 \
	    || { tail -20 logs/picture.log; exit 1; }

# equivalence of the last netlist of the flow, and of synthesis, with the RTL
$(FLOW)/floorplan.def: $(FLOW)/floorplan.odb ;
$(FLOW)/place.def $(FLOW)/place.v: $(FLOW)/place.odb ;
eqcheck: $(FLOW)/eqcheck/place.pass
eqcheck-synth: $(FLOW)/eqcheck/synth.pass

# constraints and placement against the limits, before routing
early: $(FLOW)/place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/place.def --out build/signoff/$(TOP).early

# placed design and flow settings against the floorplan and scan targets
check-floorplan: $(FLOW)/place.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/place.def \
	    --settings flow/setup.tcl $(addprefix --lef ,$(CELL_LEFS))

# landing checks
model-tests:
	cd model && python3 -m unittest discover -s tests

signoff-quick:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/quick

ci: model-tests unit-benches signoff-quick place eqcheck early check-floorplan

clean:
	rm -rf $(FLOW)
