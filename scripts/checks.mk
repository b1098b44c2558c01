# Carnallite-DMM own checks: the targets that sign-off does not measure

CHECKS_WORK ?= build/checks$(if $(filter-out dmm,$(DMM_LEVEL)),/$(DMM_LEVEL))
CHECKS_RESULTS ?= $(FLOW_RESULTS)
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
CELL_MODELS := build/checks/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v

.PHONY: own-checks floorplan-check floorplan-selftest utilization xstate-rtl xstate-gates scan-shift skew vt-share \
	spares spares-selftest

own-checks: floorplan-check utilization xstate-rtl xstate-gates scan-shift skew vt-share spares

# Floorplan and scan targets on the placed database
floorplan-check:
	$(CHECKS_PYTHON) scripts/check_floorplan.py $(PLACED_ODB) --synth $(SYNTH_ODB) --floorplan $(FLOORPLAN_ODB) --chains $(SCAN_CHAINS)

floorplan-selftest:
	$(CHECKS_PYTHON) scripts/check_floorplan.py $(PLACED_ODB) --synth $(SYNTH_ODB) --floorplan $(FLOORPLAN_ODB) --chains $(SCAN_CHAINS) --selftest

# The same rules on the final database, whose utilization is the reported figure
utilization:
	$(CHECKS_PYTHON) scripts/check_floorplan.py $(FINAL_ODB) --synth $(SYNTH_ODB) --floorplan $(FLOORPLAN_ODB) --chains $(SCAN_CHAINS) \
		$(FLOORPLAN_FLAGS)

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

# Clock skew over every register at the slow and the fast corner, in both modes
skew:
	@mkdir -p $(CHECKS_WORK)/skew
	for mode in func shift; do \
		for corner in slow fast; do \
			log=$(CHECKS_WORK)/skew/skew_$$corner$$( [ $$mode = func ] || echo _$$mode ).log; \
			CORNER=$$corner MODE=$$mode ODB=$(SKEW_ODB) SPEF=$(SKEW_SPEF) OUT=$(CHECKS_WORK)/skew \
			openroad -no_init -no_splash -exit -threads 2 scripts/clock_skew.tcl > $$log 2>&1; \
			echo "exit $$?" >> $$log; \
			grep -E "clock_skew|pins,|  x |insertion" $$log || true; \
		done; \
	done
	grep -q "^PASS clock_skew slow:" $(CHECKS_WORK)/skew/skew_slow.log
	grep -q "^PASS clock_skew fast:" $(CHECKS_WORK)/skew/skew_fast.log
	grep -q "^PASS clock_skew slow shift:" $(CHECKS_WORK)/skew/skew_slow_shift.log
	grep -q "^PASS clock_skew fast shift:" $(CHECKS_WORK)/skew/skew_fast_shift.log

# Spare cells on the final database: every logic cell within reach of a group, and 1 to 2% of
# the cells
spares:
	$(CHECKS_PYTHON) scripts/spare_reach.py $(FINAL_ODB)

spares-selftest:
	$(CHECKS_PYTHON) scripts/spare_reach.py $(FINAL_ODB) --selftest

# Share of SLVT cells in the final netlist
vt-share:
	$(CHECKS_PYTHON) scripts/vt_share.py $(FINAL_NETLIST)

# Own checks on deliberately bad inputs
# A case passes only when its check fails, and fails with the message that the planted fault
# must cause, so that a check broken for another reason (a missing file, a crash) is not taken
# for a catch. The database and chain list are copied first because the flow may rewrite them.
SELFTEST_WORK := $(CHECKS_WORK)/selftest
SELFTEST_DATABASE := $(SELFTEST_WORK)/database
SELFTEST_ODB ?= $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),$(CHECKS_RESULTS)/4_cts.odb)
SELFTEST_CHAINS ?= $(SCAN_CHAINS)
# Longest cases first, so that the scan shift and the skew run side by side
SELFTEST_CASES := scan-enable skew xstate-rtl xstate-gates xstate-gates-busy scan-link scan-list scan-swap scan-move vt-share \
	route-count
SELFTEST_TARGETS := $(addprefix selftest-,$(SELFTEST_CASES))
BAD_INPUTS := $(CHECKS_PYTHON) tests/selftest/bad_inputs.py

.PHONY: own-checks-selftest $(SELFTEST_TARGETS)

own-checks-selftest:
	@rm -rf $(SELFTEST_WORK)
	-@$(MAKE) --no-print-directory -k -j2 $(SELFTEST_TARGETS)
	@passed=0; failed=0; \
	for name in $(SELFTEST_CASES); do \
		line=$$(cat $(SELFTEST_WORK)/result/$$name 2>/dev/null); \
		echo "$${line:-FAIL selftest $$name: no result}"; \
		case "$$line" in PASS*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock-tree database, its netlist and a copy with one flop's clock delayed
# A read that fails is retried, because the flow may be writing the database at that moment.
$(SELFTEST_DATABASE)/dmm.v:
	@mkdir -p $(@D)
	@test -f $(SELFTEST_ODB) || { echo "no database $(SELFTEST_ODB)"; exit 1; }
	@test -f $(SELFTEST_CHAINS) || { echo "no chain list $(SELFTEST_CHAINS)"; exit 1; }
	@for attempt in 1 2 3; do \
		cp $(SELFTEST_ODB) $(@D)/clock_tree.odb && cp $(SELFTEST_CHAINS) $(@D)/scan_chains.txt && \
		ODB=$(@D)/clock_tree.odb NETLIST=$@ BAD_ODB=$(@D)/delayed.odb VICTIM=$(@D)/victim.txt \
		openroad -no_init -no_splash -exit -threads 2 tests/selftest/delay_flop_clock.tcl \
			> $(@D)/database.log 2>&1 && exit 0; \
		sleep 30; \
	done; \
	echo "could not read $(SELFTEST_ODB), see $(@D)/database.log"; exit 1

# Case: bad input, how it is built, the check run on it, and what its failure must show
selftest-vt-share: SELFTEST_INPUT = a netlist with 26 of 100 cells SLVT
selftest-vt-share: SELFTEST_BUILD = $(BAD_INPUTS) slvt-netlist $(SELFTEST_WORK)/vt-share/slvt.v
selftest-vt-share: SELFTEST_CHECK = vt-share FINAL_NETLIST=$(SELFTEST_WORK)/vt-share/slvt.v
selftest-vt-share: SELFTEST_EXPECT = ^FAIL vt_share: SLVT 26.0%

selftest-route-count: SELFTEST_INPUT = the detailed route's log with its final count set to 3
selftest-route-count: SELFTEST_BUILD = tac $(ROUTE_LOG) | sed '0,/Number of violations = [0-9]*\./s//Number of violations = 3./' | tac \
	> $(SELFTEST_WORK)/route-count/5_2_route.log
selftest-route-count: SELFTEST_CHECK = route-count ROUTE_LOG=$(SELFTEST_WORK)/route-count/5_2_route.log ROUTE_REPORT=
selftest-route-count: SELFTEST_EXPECT = ^FAIL ROUTE route_markers: the router ended with 3 markers

selftest-xstate-rtl: SELFTEST_INPUT = the RTL with the reset branch of u_commit.fill_epoch deleted
selftest-xstate-rtl: SELFTEST_BUILD = $(BAD_INPUTS) drop-reset rtl/dmm_commit.sv $(SELFTEST_WORK)/xstate-rtl/dmm_commit.sv --register fill_epoch
selftest-xstate-rtl: SELFTEST_CHECK = xstate-rtl XSTATE_RTL="$(patsubst rtl/dmm_commit.sv,$(SELFTEST_WORK)/xstate-rtl/dmm_commit.sv,$(XSTATE_RTL))"
selftest-xstate-rtl: SELFTEST_EXPECT = ^unknown: u_write_stage\.epoch\[[01]\]\.u_copy2\.u_regfile\.ren_in

selftest-xstate-gates: SELFTEST_INPUT = the netlist with u_commit.fill_epoch fed from its own output
selftest-xstate-gates: SELFTEST_BUILD = $(BAD_INPUTS) hold-register $(SELFTEST_DATABASE)/dmm.v $(SELFTEST_WORK)/xstate-gates/dmm.v --register u_commit.fill_epoch
selftest-xstate-gates: SELFTEST_CHECK = xstate-gates FINAL_NETLIST=$(SELFTEST_WORK)/xstate-gates/dmm.v
selftest-xstate-gates: SELFTEST_EXPECT = ^unknown: u_write_stage\.epoch\[[01]\]\.u_copy2\.u_regfile\.ren_in

# A register that the status outputs see
selftest-xstate-gates-busy: SELFTEST_INPUT = the netlist with u_commit.drain_busy fed from its own output
selftest-xstate-gates-busy: SELFTEST_BUILD = $(BAD_INPUTS) hold-register $(SELFTEST_DATABASE)/dmm.v $(SELFTEST_WORK)/xstate-gates-busy/dmm.v --register u_commit.drain_busy
selftest-xstate-gates-busy: SELFTEST_CHECK = xstate-gates FINAL_NETLIST=$(SELFTEST_WORK)/xstate-gates-busy/dmm.v
selftest-xstate-gates-busy: SELFTEST_EXPECT = ^unknown: .*stat_\* = 0*x

# The unchanged netlist and chain list must trace as equal before a fault is planted, so that a
# list rewritten by the flow after the database was taken is not counted as a catch.
SCAN_PAIR = $(CHECKS_PYTHON) tests/scan/scan_bench.py $(SELFTEST_DATABASE)/scan_chains.txt $(SELFTEST_DATABASE)/dmm.v $(SELFTEST_WORK)/$*/unchanged.vh

selftest-scan-list: SELFTEST_INPUT = the chain list with one flop dropped from chain 5
selftest-scan-list: SELFTEST_BUILD = $(SCAN_PAIR) && $(BAD_INPUTS) drop-link $(SELFTEST_DATABASE)/scan_chains.txt $(SELFTEST_WORK)/scan-list/scan_chains.txt --chain 5
selftest-scan-list: SELFTEST_CHECK = scan-shift FINAL_NETLIST=$(SELFTEST_DATABASE)/dmm.v SCAN_CHAINS=$(SELFTEST_WORK)/scan-list/scan_chains.txt
selftest-scan-list: SELFTEST_EXPECT = ^scan_bench: FAIL \S+ differs from the traced chains at 1 position in chain 5
selftest-scan-list: SELFTEST_CONFIRM = grep -Eqx "scan_bench: chain 5 position [0-9]+: listed none, traced \S+ \(in no listed chain\)" $(SELFTEST_WORK)/scan-list/check.log

selftest-scan-swap: SELFTEST_INPUT = the chain list with the flops at positions 10 and 20 of chain 3 swapped
selftest-scan-swap: SELFTEST_BUILD = $(SCAN_PAIR) && $(BAD_INPUTS) swap-flops $(SELFTEST_DATABASE)/scan_chains.txt $(SELFTEST_WORK)/scan-swap/scan_chains.txt --chain 3 --positions 10 20
selftest-scan-swap: SELFTEST_CHECK = scan-shift FINAL_NETLIST=$(SELFTEST_DATABASE)/dmm.v SCAN_CHAINS=$(SELFTEST_WORK)/scan-swap/scan_chains.txt
selftest-scan-swap: SELFTEST_EXPECT = ^scan_bench: FAIL \S+ differs from the traced chains at 2 positions in chain 3
selftest-scan-swap: SELFTEST_CONFIRM = for position in 10 20; do \
	grep -Eqx "scan_bench: chain 3 position $$position: listed [^ ()]+, traced [^ ()]+" $(SELFTEST_WORK)/scan-swap/check.log || exit 1; \
	done

selftest-scan-move: SELFTEST_INPUT = the chain list with the flop at position 100 of chain 5 moved to chain 6
selftest-scan-move: SELFTEST_BUILD = $(SCAN_PAIR) && $(BAD_INPUTS) move-flop $(SELFTEST_DATABASE)/scan_chains.txt $(SELFTEST_WORK)/scan-move/scan_chains.txt --chain 5 --position 100 --to 6
selftest-scan-move: SELFTEST_CHECK = scan-shift FINAL_NETLIST=$(SELFTEST_DATABASE)/dmm.v SCAN_CHAINS=$(SELFTEST_WORK)/scan-move/scan_chains.txt
selftest-scan-move: SELFTEST_EXPECT = ^scan_bench: FAIL \S+ differs from the traced chains at 2 positions in chains 5, 6
selftest-scan-move: SELFTEST_CONFIRM = grep -Eqx "scan_bench: chain 5 position 100: listed none, traced \S+ \(listed in chain 6 position 100\)" $(SELFTEST_WORK)/scan-move/check.log && \
	grep -Eqx "scan_bench: chain 6 position 100: listed \S+ \(traced in chain 5 position 100\), traced none" $(SELFTEST_WORK)/scan-move/check.log

selftest-scan-link: SELFTEST_INPUT = the netlist with the scan input of a flop in chain 2 tied low
selftest-scan-link: SELFTEST_BUILD = $(SCAN_PAIR) && $(BAD_INPUTS) cut-link $(SELFTEST_DATABASE)/scan_chains.txt $(SELFTEST_DATABASE)/dmm.v $(SELFTEST_WORK)/scan-link/dmm.v --chain 2
selftest-scan-link: SELFTEST_CHECK = scan-shift FINAL_NETLIST=$(SELFTEST_WORK)/scan-link/dmm.v SCAN_CHAINS=$(SELFTEST_DATABASE)/scan_chains.txt
selftest-scan-link: SELFTEST_EXPECT = ^scan_bench: SI of \S+ is tied to 1.b0
selftest-scan-link: SELFTEST_CONFIRM = grep -Eq "^scan_bench: chain 2 breaks after position [0-9]+ " $(SELFTEST_WORK)/scan-link/check.log

selftest-scan-enable: SELFTEST_INPUT = the netlist with the scan enable of a flop in chain 2 tied low
selftest-scan-enable: SELFTEST_BUILD = $(SCAN_PAIR) && $(BAD_INPUTS) cut-link $(SELFTEST_DATABASE)/scan_chains.txt $(SELFTEST_DATABASE)/dmm.v $(SELFTEST_WORK)/scan-enable/dmm.v --chain 2 --pin SE
selftest-scan-enable: SELFTEST_CHECK = scan-shift FINAL_NETLIST=$(SELFTEST_WORK)/scan-enable/dmm.v SCAN_CHAINS=$(SELFTEST_DATABASE)/scan_chains.txt
selftest-scan-enable: SELFTEST_EXPECT = SCAN FAIL: 1 of 8 chains do not shift
selftest-scan-enable: SELFTEST_CONFIRM = grep -Eq "^chain 2 length [0-9]+ [a-z-]+: [0-9]+ bits checked, ([1-9][0-9]* mismatched|[0-9]+ mismatched, [1-9][0-9]* unknown)" $(SELFTEST_WORK)/scan-enable/check.log

selftest-skew: SELFTEST_INPUT = the clock-tree database with one flop clocked through 30 added buffers
selftest-skew: SELFTEST_BUILD = test -f $(SELFTEST_DATABASE)/delayed.odb
selftest-skew: SELFTEST_CHECK = skew SKEW_ODB=$(SELFTEST_DATABASE)/delayed.odb SKEW_SPEF=
selftest-skew: SELFTEST_EXPECT = ^FAIL clock_skew slow: [0-9.]+ ps over every register
selftest-skew: SELFTEST_CONFIRM = for corner in slow fast; do \
	grep -Eq "^FAIL clock_skew $$corner: [0-9.]+ ps" $(SELFTEST_WORK)/skew/skew/skew_$$corner.log && \
	$(BAD_INPUTS) latest-arrival $(SELFTEST_WORK)/skew/skew/arrival_$$corner.tsv $(SELFTEST_DATABASE)/victim.txt || exit 1; \
	done

SELFTEST_SCAN := selftest-scan-list selftest-scan-swap selftest-scan-move selftest-scan-link selftest-scan-enable
selftest-xstate-rtl selftest-xstate-gates selftest-xstate-gates-busy $(SELFTEST_SCAN): $(CELL_MODELS)
selftest-xstate-gates selftest-xstate-gates-busy selftest-skew $(SELFTEST_SCAN): $(SELFTEST_DATABASE)/dmm.v

SELFTEST_CONFIRM ?= true

$(SELFTEST_TARGETS): selftest-%:
	@rm -rf $(SELFTEST_WORK)/$* && mkdir -p $(SELFTEST_WORK)/$* $(SELFTEST_WORK)/result
	@log=$(SELFTEST_WORK)/$*/check.log; \
	if ! ( $(SELFTEST_BUILD) ) > $(SELFTEST_WORK)/$*/bad_input.log 2>&1; then \
		echo "FAIL selftest $*: could not build $(SELFTEST_INPUT), see $(SELFTEST_WORK)/$*/bad_input.log"; \
	elif $(MAKE) --no-print-directory $(SELFTEST_CHECK) CHECKS_WORK=$(SELFTEST_WORK)/$* CELL_MODELS=$(CELL_MODELS) > $$log 2>&1; then \
		echo "FAIL selftest $*: passed on $(SELFTEST_INPUT)"; \
	elif ! grep -Eq '$(SELFTEST_EXPECT)' $$log || ! ( $(SELFTEST_CONFIRM) ) >> $$log 2>&1; then \
		echo "FAIL selftest $*: failed on $(SELFTEST_INPUT) without the expected message, see $$log"; \
	else \
		echo "PASS selftest $*: failed on $(SELFTEST_INPUT) as expected"; \
	fi > $(SELFTEST_WORK)/result/$*
