# Standard-cell idle power against full load, from the workload run on a laid-out netlist

POWER_STAGE ?= place
POWER_NETLIST ?= $(FLOW)/$(POWER_STAGE).v
POWER_DEF ?= $(FLOW)/$(POWER_STAGE).def
POWER_RUN := build/power/$(POWER_STAGE)
POWER_SCOPE := attock_tb/dut
POWER_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# the specification's limit, and the activity that sign-off's own power check asks for
IDLE_POWER_LIMIT := 15
POWER_PIN_SHARE := 95

# The window module is a second top beside the bench, because the bench writes no files. Cell and
# memory models are those of checks.mk, and the memories' specify blocks stay out as in its netlist runs.
POWER_SIM = poppy sim -nospecify --top attock_tb --top power_window --seed 1 --threads 1 --build-threads 2 -I tb \
    $(POWER_RUN)/netlist.v $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS) \
    rtl/attock_pkg.sv tb/attock_tb.sv $(POWER_RUN)/power_window.sv +test=workload

POWER_ANALYSIS = POWER_DEF=$(POWER_RUN)/design.def POWER_SCOPE=$(POWER_SCOPE) \
    openroad -no_splash -threads 2 -exit flow/power_analysis.tcl

.PHONY: idle-power

idle-power:
	rm -rf $(POWER_RUN)
	python3 scripts/idle_power.py prepare --run $(POWER_RUN) --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	    --scope $(POWER_SCOPE)
	$(POWER_SIM) > $(POWER_RUN)/bench.log 2>&1; \
	python3 scripts/idle_power.py windows --run $(POWER_RUN) --status $$?
	for window in load idle; do \
	    $(POWER_SIM) $$(cat $(POWER_RUN)/$$window/plusargs) > $(POWER_RUN)/$$window/simulation.log 2>&1; \
	    python3 scripts/idle_power.py activity --run $(POWER_RUN) --window $$window --status $$? \
	        --clock-period $(POWER_PERIOD) || exit 1; \
	    POWER_ACTIVITY=$(POWER_RUN)/$$window/activity.vcd POWER_REPORTS=$(POWER_RUN)/$$window $(POWER_ANALYSIS) \
	        > $(POWER_RUN)/$$window/analysis.log 2>&1; \
	    python3 scripts/idle_power.py power --run $(POWER_RUN) --window $$window --status $$? || exit 1; \
	done
	python3 scripts/idle_power.py judge --run $(POWER_RUN) --limit $(IDLE_POWER_LIMIT) --pin-share $(POWER_PIN_SHARE)
