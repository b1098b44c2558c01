# Carnallite-DMM own checks: the targets that sign-off does not measure

CHECKS_WORK ?= build/checks
CHECKS_RESULTS ?= build/flow/results/asap7/dmm/base
CHECKS_PYTHON ?= python3
PLACED_ODB ?= $(CHECKS_RESULTS)/3_place.odb
SYNTH_ODB ?= $(CHECKS_RESULTS)/1_synth.odb
FLOORPLAN_ODB ?= $(CHECKS_RESULTS)/2_floorplan.odb
FINAL_ODB ?= $(CHECKS_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
SKEW_ODB ?= $(FINAL_ODB)
SKEW_SPEF ?= $(wildcard $(basename $(SKEW_ODB)).spef)
XSTATE_RTL ?= $(shell $(CHECKS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := $(CHECKS_WORK)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v

.PHONY: own-checks floorplan-check floorplan-selftest utilization xstate-rtl xstate-gates scan-shift skew vt-share

own-checks: floorplan-check utilization xstate-rtl xstate-gates scan-shift skew vt-share

# Floorplan and scan targets on the placed database
floorplan-check:
	$(CHECKS_PYTHON) scripts/check_floorplan.py $(PLACED_ODB) --synth $(SYNTH_ODB) --floorplan $(FLOORPLAN_ODB) --chains $(SCAN_CHAINS)

floorplan-selftest:
	$(CHECKS_PYTHON) scripts/check_floorplan.py $(PLACED_ODB) --synth $(SYNTH_ODB) --floorplan $(FLOORPLAN_ODB) --chains $(SCAN_CHAINS) --selftest

# The same rules on the final database, whose utilization is the reported figure
utilization:
	$(CHECKS_PYTHON) scripts/check_floorplan.py $(FINAL_ODB) --synth $(SYNTH_ODB) --floorplan $(FLOORPLAN_ODB) --chains $(SCAN_CHAINS)

# Gate models of every Vt flavour
$(CELL_MODELS): tests/xstate/cell_models.py
	$(CHECKS_PYTHON) tests/xstate/cell_models.py $@

# Four-state reset, on the RTL and on the final netlist
xstate-rtl: $(CELL_MODELS)
	@mkdir -p $(CHECKS_WORK)/xstate/rtl
	$(CHECKS_PYTHON) tests/xstate/probes.py $(CHECKS_WORK)/xstate/rtl/probes.vh --rtl $(XSTATE_RTL)
	iverilog -g2012 -o $(CHECKS_WORK)/xstate/rtl/xstate.vvp -I $(CHECKS_WORK)/xstate/rtl -s xstate_tb \
		tests/xstate/xstate_tb.sv $(XSTATE_RTL) $(MACRO_MODELS) $(CELL_MODELS)
	vvp -n $(CHECKS_WORK)/xstate/rtl/xstate.vvp | tee $(CHECKS_WORK)/xstate/rtl/xstate.log
	grep -q "^XSTATE PASS" $(CHECKS_WORK)/xstate/rtl/xstate.log

xstate-gates: $(CELL_MODELS)
	@mkdir -p $(CHECKS_WORK)/xstate/gates
	$(CHECKS_PYTHON) tests/xstate/probes.py $(CHECKS_WORK)/xstate/gates/probes.vh --netlist $(FINAL_NETLIST)
	iverilog -g2012 -o $(CHECKS_WORK)/xstate/gates/xstate.vvp -I $(CHECKS_WORK)/xstate/gates -s xstate_tb \
		tests/xstate/xstate_tb.sv $(FINAL_NETLIST) $(MACRO_MODELS) $(CELL_MODELS)
	vvp -n $(CHECKS_WORK)/xstate/gates/xstate.vvp | tee $(CHECKS_WORK)/xstate/gates/xstate.log
	grep -q "^XSTATE PASS" $(CHECKS_WORK)/xstate/gates/xstate.log

# Scan shift through every chain of the final netlist
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS_WORK)/scan
	$(CHECKS_PYTHON) tests/scan/scan_bench.py $(SCAN_CHAINS) $(FINAL_NETLIST) $(CHECKS_WORK)/scan/chains.vh
	iverilog -g2012 -o $(CHECKS_WORK)/scan/scan.vvp -I $(CHECKS_WORK)/scan -s scan_tb \
		tests/scan/scan_tb.sv $(FINAL_NETLIST) $(MACRO_MODELS) $(CELL_MODELS)
	vvp -n $(CHECKS_WORK)/scan/scan.vvp | tee $(CHECKS_WORK)/scan/scan.log
	grep -q "^SCAN PASS" $(CHECKS_WORK)/scan/scan.log

# Clock skew over every register at the slow and the fast corner
skew:
	@mkdir -p $(CHECKS_WORK)/skew
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(SKEW_ODB) SPEF=$(SKEW_SPEF) OUT=$(CHECKS_WORK)/skew \
		openroad -no_init -no_splash -exit -threads 2 scripts/clock_skew.tcl \
			> $(CHECKS_WORK)/skew/skew_$$corner.log 2>&1; \
		echo "exit $$?" >> $(CHECKS_WORK)/skew/skew_$$corner.log; \
		grep -E "clock_skew|pins," $(CHECKS_WORK)/skew/skew_$$corner.log || true; \
	done
	grep -q "^PASS clock_skew slow" $(CHECKS_WORK)/skew/skew_slow.log
	grep -q "^PASS clock_skew fast" $(CHECKS_WORK)/skew/skew_fast.log

# Share of SLVT cells in the final netlist
vt-share:
	$(CHECKS_PYTHON) scripts/vt_share.py $(FINAL_NETLIST)
