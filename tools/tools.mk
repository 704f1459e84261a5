# Tool invocations: synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)

STAGE_SCRIPT := tools/laypnr_stage.tcl

# Report of a tool that failed: its exit status, set by the caller, and the end of its log. A
# sign-off copy's build folder goes away with the copy, so the reason must reach the output.
tool_failed = { echo "$(1) exited with status $$status; last lines of $(2):"; tail -n 30 $(2); exit 1; }

STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis at the slow corner, with stages and hints for the equivalence check
$(SYNTH_NETLIST): $(FLOW)/synth.hash
	rm -rf $(FLOW)/synth
	mkdir -p $(FLOW)/synth $(FLOW)/logs
	gatesyn tools/synth.tcl $(FLOW)/synth $@ constraints/func.sdc $(RTL) > $(FLOW)/logs/synth.log 2>&1 \
	    || { status=$$?; $(call tool_failed,gatesyn,$(FLOW)/logs/synth.log); }
	grep -E 'FLOW-040|SEQ-011' $(FLOW)/logs/synth.log

# Layout stages, each from the database of the one before, or from the database that the second
# argument names. --no-guess stops a stage at a constraint that names nothing or a value that the
# tool would have to guess.
LAYOUT = $(strip STAGE=$(1) FLOW_DIR=$(FLOW) $(2) NETLIST=$(SYNTH_NETLIST)) laypnr --no-guess -exit tools/laypnr_stage.tcl \
    > $(FLOW)/logs/$(1).log 2>&1 || { status=$$?; $(call tool_failed,laypnr,$(FLOW)/logs/$(1).log); }

ifeq ($(ECO),)
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.hash | $(SYNTH_NETLIST)
	$(call LAYOUT,floorplan)
	grep -E '^(outline|chip-buffer channel):' $(FLOW)/logs/floorplan.log

$(FLOW)/scan_swap.odb: $(FLOW)/scan_swap.hash | $(FLOW)/floorplan.odb
	$(call LAYOUT,scan_swap)
	grep '^scan:' $(FLOW)/logs/scan_swap.log

$(FLOW)/power_grid.odb: $(FLOW)/power_grid.hash | $(FLOW)/scan_swap.odb
	$(call LAYOUT,power_grid)

$(FLOW)/place.odb: $(FLOW)/place.hash | $(FLOW)/power_grid.odb
	$(call LAYOUT,place)
	grep -E '^(Design area|worst slack|tns|place:)' $(FLOW)/logs/place.log

$(FLOW)/scan_stitch.odb: $(FLOW)/scan_stitch.hash | $(FLOW)/place.odb
	$(call LAYOUT,scan_stitch)
	grep '^scan:' $(FLOW)/logs/scan_stitch.log

# Release 2.2 inserts its spare islands after stitching (SPARE_STAGE=1 in its release.mk), so that
# neither the stitching nor the placed netlist of the equivalence check holds them.
$(FLOW)/spares.odb: $(FLOW)/spares.hash | $(FLOW)/scan_stitch.odb
	$(call LAYOUT,spares)
	grep -E '^spares:' $(FLOW)/logs/spares.log

$(FLOW)/clock_tree.odb: $(FLOW)/clock_tree.hash | $(FLOW)/$(TREE_START).odb
	$(call LAYOUT,clock_tree)
	grep -E '^clock_tree:' $(FLOW)/logs/clock_tree.log

$(FLOW)/global_route.odb: $(FLOW)/global_route.hash | $(FLOW)/clock_tree.odb
	$(call LAYOUT,global_route)
	grep -E '^global_route:|GRT-9010|GRT-9011|GRT-9038' $(FLOW)/logs/global_route.log

$(FLOW)/route.odb: $(FLOW)/route.hash | $(FLOW)/global_route.odb
	$(call LAYOUT,route)
	grep -E '^route:' $(FLOW)/logs/route.log

# Release 2.1 sizes cells down after routing (RECOVER_STAGE=1 in its release.mk), and its ECO
# stage starts from that database.
$(FLOW)/recover.odb: $(FLOW)/recover.hash | $(FLOW)/route.odb
	$(call LAYOUT,recover)
	grep -E '^recover:' $(FLOW)/logs/recover.log

ifeq ($(METAL_ECO),)
$(FLOW)/eco.odb: $(FLOW)/eco.hash | $(FLOW)/$(ECO_START).odb
	$(call LAYOUT,eco)
	grep -E '^eco:' $(FLOW)/logs/eco.log
else
# A metal-only change in three laypnr steps: the netlist edits on the release's database, the
# change's nets routed in a scratch layout that holds every other wire as fixed special wire, and
# the spliced DEF read, checked and timed. Python writes the scratch layout and the splice. On a
# release that is itself such a change, METAL_ECO_EARLIER names the spare cells it used.
METAL_ECO_WORK := $(FLOW)/$(METAL_ECO)
$(FLOW)/eco.odb: $(FLOW)/eco.hash | $(METAL_ECO_BASE)/final.odb $(SYNTH_NETLIST)
	mkdir -p $(METAL_ECO_WORK)
	$(call LAYOUT,$(METAL_ECO)_edit,START_DB=$(METAL_ECO_BASE)/final.odb $(if $(METAL_ECO_EARLIER),EARLIER_USED=$(METAL_ECO_EARLIER)))
	grep -E '^$(METAL_ECO)_(plan|edit|cones):' $(FLOW)/logs/$(METAL_ECO)_edit.log
	python3 scripts/$(METAL_ECO)_scratch.py hold $(METAL_ECO_WORK)/edited.def --route $(METAL_ECO_WORK)/route.txt \
	    --taps $(METAL_ECO_WORK)/taps.txt --out $(METAL_ECO_WORK)/scratch.def
	$(call LAYOUT,$(METAL_ECO)_route)
	python3 scripts/$(METAL_ECO)_scratch.py splice $(METAL_ECO_WORK)/edited.def $(METAL_ECO_WORK)/scratch_routed.def \
	    --route $(METAL_ECO_WORK)/route.txt --taps $(METAL_ECO_WORK)/taps.txt --out $(METAL_ECO_WORK)/spliced.def
	$(call LAYOUT,$(METAL_ECO),START_DB=$(METAL_ECO_BASE)/final.odb)
	grep -E '^$(METAL_ECO)(_wires)?:' $(FLOW)/logs/$(METAL_ECO).log
endif
else
# An engineering change starts from the routed database of release 1.0 and writes the stage
# database (eco) that the final stage reads.
$(FLOW)/eco.odb: $(FLOW)/eco.hash | $(RELEASE_FLOW)/final.odb $(SYNTH_NETLIST)
	$(call LAYOUT,$(ECO),START_DB=$(RELEASE_FLOW)/final.odb)
	grep -E '^$(ECO):' $(FLOW)/logs/$(ECO).log
endif

# After a metal-only change the final stage's spare census counts the cells that it used.
$(FLOW)/final.odb: $(FLOW)/final.hash | $(FLOW)/eco.odb
	$(call LAYOUT,final,$(if $(METAL_ECO),SPARE_USED=$(FLOW)/$(METAL_ECO)_used.txt))
	grep -E '^final:' $(FLOW)/logs/final.log

# Scan shift of a netlist with the kit's cell models, the stitched one unless another is named, and
# the final one of an engineering change, which has no stitching stage of its own. The memories'
# specify blocks stay out, as in the other netlist checks.
SCAN_NETLIST ?= $(if $(ECO)$(METAL_ECO),$(FLOW)/final.v,$(FLOW)/scan_stitch.v)
SCAN_LENGTHS ?= $(FLOW)/scan_lengths.mem

scan-shift: $(SCAN_NETLIST) $(SCAN_LENGTHS)
	@mkdir -p $(CHECKS_DIR)/scan
	poppy sim -nospecify --top scan_shift_tb --seed 1 --threads 1 --build-threads 2 -I $(TESTS) $(SCAN_NETLIST) \
	    $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS) $(TESTS)/scan/scan_shift_tb.sv \
	    +lengths=$(SCAN_LENGTHS) > $(CHECKS_DIR)/scan/shift.log 2>&1; status=$$?; \
	grep -E '^chain|SCAN SHIFT' $(CHECKS_DIR)/scan/shift.log; \
	[ $$status -eq 0 ] || $(call tool_failed,poppy,$(CHECKS_DIR)/scan/shift.log); \
	grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan/shift.log

EQCHECK_LIBS = $(shell printf "'%s', " $(realpath $(STDCELL_LIB) $(MACRO_LIBS)) | sed 's/, $$//')

# Equivalence of a netlist with the RTL: the placed one, or the final one of an engineering change
# or a metal-only one.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with the inputs one below. The scan outputs are taken off both sides and scan_en is held low,
# since the RTL has no chains.
equivalence: $(FLOW)/eqcheck/$(if $(ECO)$(METAL_ECO),final,place).pass
equivalence-synth: $(FLOW)/eqcheck/synth.pass

$(FLOW)/eqcheck/%.pass: $(FLOW)/%.v tools/eqcheck.yaml tools/drop_ports.py $(SYNTH_NETLIST)
	rm -rf $(@D)/$* $@
	mkdir -p $(@D)/$*/in
	gatesyn ref --top $(TOP) --lib $(STDCELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) -I $(RTL_DIR) \
	    --remove-port scan_out -o $(@D)/$*/in/ref.v $(RTL) > $(@D)/$*/ref.log 2>&1 \
	    || { status=$$?; $(call tool_failed,gatesyn,$(@D)/$*/ref.log); }
	python3 tools/drop_ports.py $< $(@D)/$*/in/net.v scan_out
	cp -r $(FLOW)/synth/hints $(@D)/$*/in/hints
	sed "s|@LIBERTY_FILES@|$(EQCHECK_LIBS)|" tools/eqcheck.yaml > $(@D)/$*/job.yaml
	cd $$(realpath $(@D)/$*) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { status=$$?; $(call tool_failed,eqcheck,eqcheck.log); }
	grep Verdict $(@D)/$*/eqcheck.log
	touch $@

# The product stage on its own: complex_product synthesized at the lane's period and proved against
# release 2.0's product arithmetic in tests/product. all_operands compares the low 22 bits for every
# operand. operand_range compares the outputs sign-extended to 25 bits, for shaped chips within the
# specified range, where the reference is unknown elsewhere (golden_x: dont_care in its job).
PRODUCT_DIR := $(BUILD)/product
PRODUCT_TESTS := $(TESTS)/product
PRODUCT_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
product_all_operands_reference := product_reference
product_operand_range_reference := product_range_reference

.PHONY: product-equivalence
product-equivalence: $(PRODUCT_DIR)/all_operands.pass $(PRODUCT_DIR)/operand_range.pass

$(PRODUCT_DIR)/synth.v: $(RTL_DIR)/complex_product.sv $(PRODUCT_TESTS)/complex_product.sdc $(TOOLS)
	rm -rf $(PRODUCT_DIR)/stages
	mkdir -p $(PRODUCT_DIR)
	gatesyn --top complex_product --lib $(STDCELL_LIB) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --sdc $(PRODUCT_TESTS)/complex_product.sdc \
	    $(addprefix --dont-use ,$(PRODUCT_DONT_USE)) --same-polarity --threads 4 --stages $(PRODUCT_DIR)/stages \
	    -o $@ $< > $(PRODUCT_DIR)/synth.log 2>&1 || { status=$$?; $(call tool_failed,gatesyn,$(PRODUCT_DIR)/synth.log); }
	grep -E 'FLOW-040|PROOF-001' $(PRODUCT_DIR)/synth.log

# Only exit 0 of eqcheck passes; a difference (1) or no answer (2) fails the target.
$(PRODUCT_DIR)/%.pass: $(PRODUCT_DIR)/synth.v tools/product_%.yaml $(wildcard $(PRODUCT_TESTS)/*.sv $(PRODUCT_TESTS)/*.v)
	rm -rf $(@D)/$* $@
	mkdir -p $(@D)/$*/in
	gatesyn ref --top $(product_$*_reference) --lib $(STDCELL_LIB) --findings $(@D)/$*/findings.txt \
	    -o $(@D)/$*/in/ref.v $(PRODUCT_TESTS)/release2_product.sv $(PRODUCT_TESTS)/$(product_$*_reference).sv \
	    > $(@D)/$*/ref.log 2>&1 || { status=$$?; $(call tool_failed,gatesyn,$(@D)/$*/ref.log); }
	cp $< $(PRODUCT_TESTS)/complex_product_wide.v $(@D)/$*/in/
	cp -r $(PRODUCT_DIR)/stages $(@D)/$*/in/stages
	sed "s|@LIBERTY_FILES@|'$(realpath $(STDCELL_LIB))'|" tools/product_$*.yaml > $(@D)/$*/job.yaml
	@cd $$(realpath $(@D)/$*) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { status=$$?; echo "CHECK product-equivalence FAIL: job $* exited with $$status"; \
	         $(call tool_failed,eqcheck,eqcheck.log); }
	grep Verdict $(@D)/$*/eqcheck.log
	touch $@
