# Checks of the targets that sign-off does not measure

FLOW ?= build/flow
RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TESTS ?= tests
BENCH ?= tb
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(addprefix $(SRAM_VERILOG)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_LIBS = $(or $(STDCELL_LIB),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
    $(or $(MACRO_LIBS),$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/,\
        RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib))

# the specification's limits
LATENCY_LIMIT := 5
GATED_SHARE_LIMIT := 90

# Models run without their specify blocks, because the memories' 1 ns hold checks would fire on
# every zero-delay edge.
CHECK_SIM = poppy sim -nospecify --top $(1) --seed 1 --threads 1 --build-threads 2 -I $(TESTS) -I $(TESTS)/xcheck

.PHONY: checks xcheck xcheck-netlist latency gated-flops gated-flops-placed

checks: xcheck latency gated-flops

# no control output unknown after reset, first windows included
xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(call CHECK_SIM,xcheck_tb) $(RTL) $(BENCH)/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(TESTS)/xcheck/xcheck_tb.sv \
	    > $(CHECKS_DIR)/xcheck/rtl.log 2>&1; \
	python3 scripts/sim_check.py xcheck --log $(CHECKS_DIR)/xcheck/rtl.log --status $$? --windows 2 --label RTL

# the synthesized netlist unless another is named, with the kit's cell models
XCHECK_NETLIST ?= $(FLOW)/synth.v

xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(call CHECK_SIM,xcheck_tb) $< $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS) \
	    $(TESTS)/xcheck/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/netlist.log 2>&1; \
	python3 scripts/sim_check.py xcheck --log $(CHECKS_DIR)/xcheck/netlist.log --status $$? --windows 2 \
	    --label "netlist $<"

# worst sample from chip-buffer read to m_axis, a two-pass and a one-pass window
latency:
	@mkdir -p $(CHECKS_DIR)/latency
	$(call CHECK_SIM,latency_tb) $(RTL) $(BENCH)/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(TESTS)/latency/latency_tb.sv \
	    > $(CHECKS_DIR)/latency/rtl.log 2>&1; \
	python3 scripts/sim_check.py latency --log $(CHECKS_DIR)/latency/rtl.log --status $$? --windows 2 \
	    --limit $(LATENCY_LIMIT)

# share of flops behind a clock gate, in the synthesized netlist unless another is named, and in
# the placed one. Spare flops, named under the flow's spare prefix, count as ungated.
GATED_NETLIST ?= $(FLOW)/synth.v
SPARE_PREFIX := $(shell sed -n 's/^set ::spare_prefix \([^ ]*\)$$/\1/p' flow/setup.tcl)

gated-flops: $(GATED_NETLIST)
	python3 scripts/gated_flops.py $< $(addprefix --liberty ,$(CHECK_LIBS)) --clock clk --clock ring_in_clk \
	    --limit $(GATED_SHARE_LIMIT) $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX))

gated-flops-placed: $(FLOW)/place.v
	python3 scripts/gated_flops.py $< $(addprefix --liberty ,$(CHECK_LIBS)) --clock clk --clock ring_in_clk \
	    --limit $(GATED_SHARE_LIMIT) $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX))

# unit benches, each built on its own and run once
UNIT_BENCHES := $(basename $(notdir $(wildcard $(BENCH)/unit/*_tb.sv)))
UNIT_MODELS := $(BENCH)/models/sg13g2_slgcp_1.v $(SRAM_MODELS)

.PHONY: unit-benches $(addprefix unit-,$(UNIT_BENCHES))

unit-benches: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(CHECKS_DIR)/unit/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $* -Mdir $(CHECKS_DIR)/unit/$* \
	    -j 2 $(RTL) $(UNIT_MODELS) $(BENCH)/unit/$*.sv > $(CHECKS_DIR)/unit/$*/build.log 2>&1 \
	    || { status=$$?; $(call tool_failed,verilator,$(CHECKS_DIR)/unit/$*/build.log); }
	$(CHECKS_DIR)/unit/$*/V$* +seed=1 > $(CHECKS_DIR)/unit/$*/run.log 2>&1; status=$$?; \
	verdict=$$(grep '^BENCH ' $(CHECKS_DIR)/unit/$*/run.log | tail -1); \
	echo "$* $${verdict:-no verdict}"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || $(call tool_failed,$*,$(CHECKS_DIR)/unit/$*/run.log)
