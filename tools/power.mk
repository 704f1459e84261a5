# Standard-cell idle power against full load, from the workload run on a laid-out netlist

BUILD ?= build
DESIGN ?= design.json
TESTS ?= tests
BENCH ?= tb
POWER_STAGE ?= place
POWER_NETLIST ?= $(FLOW)/$(POWER_STAGE).v
POWER_DEF ?= $(FLOW)/$(POWER_STAGE).def
POWER_RUN := $(BUILD)/power/$(POWER_STAGE)
POWER_SCOPE := attock_tb/dut
POWER_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")

# the specification's limit, and the activity that sign-off's own power check asks for
IDLE_POWER_LIMIT := 15
POWER_PIN_SHARE := 95

# The window module is a second top beside the bench, because the bench writes no files. Cell and
# memory models are those of checks.mk, and the memories' specify blocks stay out as in its netlist runs.
# The bench reads the case files of its own sources, and its clock runs at the design's period, which
# a speed grade sets apart from the bench's own default.
POWER_SIM = poppy sim -nospecify --top attock_tb --top power_window --seed 1 --threads 1 --build-threads 2 -I $(BENCH) \
    $(POWER_RUN)/netlist.v $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS) \
    $(filter %/attock_pkg.sv,$(RTL)) $(BENCH)/attock_tb.sv $(POWER_RUN)/power_window.sv +test=workload \
    +period_ns=$(POWER_PERIOD) +cases=$(TESTS)/cases

POWER_ANALYSIS = POWER_DEF=$(POWER_RUN)/design.def POWER_SCOPE=$(POWER_SCOPE) \
    openroad -no_splash -threads 2 -exit flow/power_analysis.tcl

# The real variables of the memories' behavioral models come out of each dump before the analysis,
# because its reader stops on a real value whose identifier begins with '#' (stoll). No power
# figure reads them.
DROP_REALS = sed -i -e '/^\$$var real /d' -e '/^r/d'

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
	    $(DROP_REALS) $(POWER_RUN)/$$window/activity.vcd || exit 1; \
	    POWER_ACTIVITY=$(POWER_RUN)/$$window/activity.vcd POWER_REPORTS=$(POWER_RUN)/$$window $(POWER_ANALYSIS) \
	        > $(POWER_RUN)/$$window/analysis.log 2>&1; \
	    python3 scripts/idle_power.py power --run $(POWER_RUN) --window $$window --status $$? || exit 1; \
	done
	python3 scripts/idle_power.py judge --run $(POWER_RUN) --limit $(IDLE_POWER_LIMIT) --pin-share $(POWER_PIN_SHARE)
