# Carnallite-DMM revision dmm_lp, the macro clock gates on the base revision's final database
# The patched copy, its synthesis and the wrapper proofs are in eco/lp_source.mk.

LP_RESULTS := $(LP_WORK)/results/asap7/dmm/lp
LP_LOGS := $(LP_WORK)/logs/asap7/dmm/lp
LP_REPORTS := $(LP_WORK)/reports/asap7/dmm/lp
LP_BASE ?= $(FLOW_RESULTS)/6_final.odb
LP_SIGNOFF_OUT := build/signoff/dmm_lp
LP_FUNC_SDC := constraints/dmm_func.sdc

# The base's settings, in a work folder of its own, on a pinned thread count
LP_CORES ?= 7
LP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(LP_WORK) FLOW_VARIANT=lp NUM_CORES=$(LP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Gate and tie cells (Carnallite-DMM specification, Macro clock gating)
LP_GATE_CELL ?= ICGx8DC_ASAP7_75t_L
LP_TIE_CELL ?= TIELOx1_ASAP7_75t_L
LP_SETTINGS := $(LP_WORK)/settings.txt
$(LP_SETTINGS): lp-settings
	@mkdir -p $(@D)
	@echo "LP_GATE_CELL=$(LP_GATE_CELL) LP_TIE_CELL=$(LP_TIE_CELL)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
.PHONY: lp lp-settings lp-count lp-views views-lp signoff-dmm-lp lp-plan
lp-settings:

# The steps after the change read it as it stands. In make signoff it is built after the base.
lp: $(LP_RESULTS)/6_final.odb $(LP_REPORTS)/6_final.png $(LP_REPORTS)/6_final_change.png $(LP_SYNTH)
	$(MAKE) --no-print-directory lp-count

.PHONY: signoff-flow-lp
SIGNOFF_LEVELS += lp
signoff-flow-lp: $(LP_RESULTS)/6_final.odb $(LP_REPORTS)/6_final.png $(LP_REPORTS)/6_final_change.png $(LP_SYNTH)
signoff-flow: signoff-flow-lp
# Its flow's memory peak, threads and minutes for the step scheduler (flow/signoff.mk): the hold
# stage's fallback route of every signal net peaked at 13.3 GB in run l02 (memory was not sampled
# in l03), and the whole flow took about 197 minutes in run l03, most of it in that route, with
# about 15 minutes in its whole-die check and repair
SIGNOFF_FLOW_NEEDS_lp := 14.7 7 200
SIGNOFF_STEPS_lp := lp-views signoff-dmm-lp lp-count lp-count-selftest lp-scan-shift lp-xstate-gates lp-skew lp-utilization \
	lp-vt-share lp-spares lp-proof

# Plan of the gates at SS and FF on the base's final database and its sign-off parasitics
LP_PLAN_OUT := $(LP_WORK)/plan
LP_PLAN_SPEF ?= build/signoff/dmm/parasitics
lp-plan:
	@mkdir -p $(LP_PLAN_OUT)
	for corner in SS FF; do \
		DATABASE=$(LP_BASE) SPEF=$(LP_PLAN_SPEF)/$$corner.spef SDC=$(LP_FUNC_SDC) CORNER=$$corner OUT=$(LP_PLAN_OUT) \
			openroad -no_init -no_splash -exit -threads 4 eco/lp_plan.tcl > $(LP_PLAN_OUT)/plan_$$corner.log 2>&1 & \
	done; \
	wait
	grep -h "^PLAN\|^FAIL" $(LP_PLAN_OUT)/plan_SS.log $(LP_PLAN_OUT)/plan_FF.log
	! grep -q "^FAIL\|^Error" $(LP_PLAN_OUT)/plan_SS.log $(LP_PLAN_OUT)/plan_FF.log

# The gates, placed and legalized, with guides for the touched nets
$(LP_RESULTS)/6_0_lp_edit.odb: $(LP_BASE) eco/lp_gate.tcl eco/lp_ports.tcl flow/global_route_pre.tcl $(LP_SETTINGS)
	@mkdir -p $(LP_RESULTS) $(LP_LOGS) $(LP_REPORTS)
	rm -f $@ $(LP_RESULTS)/6_0_lp*
	LP_BASE=$(abspath $(LP_BASE)) LP_SDC=$(LP_FUNC_SDC) LP_GATE_CELL=$(LP_GATE_CELL) LP_TIE_CELL=$(LP_TIE_CELL) \
		$(LP_ORFS) run RUN_SCRIPT=eco/lp_gate.tcl RUN_LOG_NAME_STEM=6_0_lp_gate > /dev/null \
		|| { grep "^LP\|ERROR" $(LP_LOGS)/6_0_lp_gate.log; exit 1; }
	grep "^LP" $(LP_LOGS)/6_0_lp_gate.log | grep -v "^LP placed"
	test -f $@

# The touched nets routed with every other net held, and copied into the changed database
# As in the hold stage (HOLD_FIX in flow/flow.mk): the held nets at a marker of the routing session
# are released and routed with the touched nets in the next, for at most four sessions, and the
# stage fails unless the route that it keeps has no marker.
LP_ROUTE_REPORT := $(LP_REPORTS)/6_0_lp_drc.rpt
$(LP_RESULTS)/6_0_lp_routed.odb: $(LP_RESULTS)/6_0_lp_edit.odb flow/route_held.tcl flow/route_splice.tcl \
		flow/route_markers.py
	rm -f $@ $(LP_RESULTS)/6_0_lp_release.txt $(LP_RESULTS)/6_0_lp_keepout.txt
	export ROUTE_HELD_STEM=6_0_lp ROUTE_HELD_TAG=LP ROUTE_HELD_RELEASE=1 ROUTE_SPLICE_OUT=6_0_lp_routed \
		ROUTE_SPLICE_SDC=$(abspath $(LP_RESULTS))/6_0_lp_edit.sdc; \
	for session in 1 2 3 4; do \
		rm -f $(LP_ROUTE_REPORT); \
		$(LP_ORFS) run RUN_SCRIPT=flow/route_held.tcl RUN_LOG_NAME_STEM=6_0_lp_route > /dev/null || exit 1; \
		grep "^LP" $(LP_LOGS)/6_0_lp_route.log; \
		if $(PYTHON) flow/route_markers.py LP $(LP_LOGS)/6_0_lp_route.log $(LP_ROUTE_REPORT); then \
			$(LP_ORFS) run RUN_SCRIPT=flow/route_splice.tcl RUN_LOG_NAME_STEM=6_0_lp_splice > /dev/null || exit 1; \
			grep "^LP" $(LP_LOGS)/6_0_lp_splice.log | grep -v "^LP wire "; \
			if grep -q "^LP drc_tiles [0-9]* markers_on_routed_nets 0$$" $(LP_LOGS)/6_0_lp_splice.log; then \
				exit 0; \
			fi; \
		else \
			grep -q "^LP nets_to_release [1-9]" $(LP_LOGS)/6_0_lp_route.log || break; \
		fi; \
	done; \
	rm -f $@; echo "LP: the route of the touched nets left markers"; exit 1

# Hold on the routed database, as in the base flow (HOLD_PLAN, HOLD_FIX and HOLD_CHECK in
# flow/flow.mk)
$(LP_RESULTS)/6_0_lp_routed_hold.txt: $(LP_RESULTS)/6_0_lp_routed.odb flow/hold_extract.tcl flow/hold_plan.tcl \
		$(LP_FUNC_SDC) $(FLOW_SHIFT_SDC) $(HOLD_SETTINGS)
	$(call HOLD_PLAN,6_0_lp_routed,$(LP_ORFS),$(LP_LOGS),$(LP_FUNC_SDC))

$(LP_RESULTS)/6_1_fill.odb: $(LP_RESULTS)/6_0_lp_routed_hold.txt flow/hold_fix.tcl flow/route_held.tcl \
		flow/route_splice.tcl flow/hold_route_all.tcl flow/route_check.tcl
	$(call HOLD_FIX,6_0_lp_routed,$(LP_ORFS),$<,$(LP_FUNC_SDC),$(LP_LOGS))

$(LP_RESULTS)/6_1_fill_hold.txt: $(LP_RESULTS)/6_1_fill.odb
	$(call HOLD_PLAN,6_1_fill,$(LP_ORFS),$(LP_LOGS),$(LP_FUNC_SDC))
	$(HOLD_CHECK)

# Setup ECO, as in the base flow (flow/eco_plan.tcl and flow/eco.tcl). The base's clock tree keeps
# its balance swaps.
$(LP_RESULTS)/6_0_eco_swaps.txt: $(LP_RESULTS)/6_1_fill.odb flow/eco_plan.tcl
	rm -f $@
	$(LP_ORFS) run RUN_SCRIPT=flow/eco_plan.tcl RUN_LOG_NAME_STEM=6_0_eco_plan > /dev/null
	grep "^ECO" $(LP_LOGS)/6_0_eco_plan.log
	test -f $@

# Final database, netlist, parasitics and GDS
$(LP_RESULTS)/6_final.odb: $(LP_RESULTS)/6_1_fill_hold.txt $(LP_RESULTS)/6_0_eco_swaps.txt flow/eco.tcl flow/swaps.tcl
	$(LP_ORFS) do-6_report do-gds
	cp $(LP_RESULTS)/6_1_fill.sdc $(LP_RESULTS)/6_final.sdc
	grep "^ECO" $(LP_LOGS)/6_report.log

# Layout pictures: the whole block, and the change's cells and wires alone
$(LP_REPORTS)/6_final.png: $(LP_RESULTS)/6_final.odb flow/save_image.tcl
	DMM_IMAGE_STAGE=6_final $(LP_ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=image_6_final > /dev/null

$(LP_REPORTS)/6_final_change.png: $(LP_RESULTS)/6_final.odb eco/lp_image.tcl
	$(LP_ORFS) run RUN_SCRIPT=eco/lp_image.tcl RUN_LOG_NAME_STEM=image_6_final_change > /dev/null
	grep "^LP image" $(LP_LOGS)/image_6_final_change.log

# Instances added, removed, resized or moved against the base, macros, spares and pins
lp-count:
	openroad -python -no_init -no_splash -exit eco/count_changes.py $(LP_BASE) $(LP_RESULTS)/6_final.odb --moved-ports none

# Hand-off views of the revision, from its final database as it stands
views-lp: lp-views
lp-views:
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(LP_RESULTS) VIEWS_OUT=build/views/dmm_lp \
		VIEWS_DATABASE=$(abspath $(LP_RESULTS)/6_final.odb)

# The sign-off command on the revision
signoff-dmm-lp:
	@mkdir -p $(dir $(LP_SIGNOFF_OUT))
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) 2>&1 | tee $(LP_SIGNOFF_OUT).log
	tail -n 1 $(LP_SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

# Own checks on its netlist
# The gates take no scan flop and keep the chain order, so the base's chain list holds.
LP_CHECKS = CHECKS_WORK=build/checks/lp CELL_MODELS=$(CELL_MODELS) \
	FINAL_ODB=$(LP_RESULTS)/6_final.odb FINAL_NETLIST=$(LP_RESULTS)/6_final.v \
	SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb

.PHONY: lp-scan-shift lp-xstate-gates lp-skew lp-utilization lp-vt-share lp-spares lp-power-breakdown
lp-scan-shift lp-xstate-gates: $(CELL_MODELS)

lp-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(LP_CHECKS)

lp-xstate-gates:
	$(MAKE) --no-print-directory xstate-gates $(LP_CHECKS)

lp-skew:
	$(MAKE) --no-print-directory skew SKEW_ODB=$(LP_RESULTS)/6_final.odb CHECKS_WORK=build/checks/lp

lp-utilization:
	$(MAKE) --no-print-directory utilization $(LP_CHECKS)

lp-vt-share:
	$(MAKE) --no-print-directory vt-share $(LP_CHECKS)

lp-spares:
	$(MAKE) --no-print-directory spares $(LP_CHECKS)

# Power by group against the base's, from both sign-off runs
lp-power-breakdown:
	$(PYTHON) scripts/power_breakdown.py build/signoff/dmm
	$(PYTHON) scripts/power_breakdown.py $(LP_SIGNOFF_OUT)

# The count on a copy of the revision's database with 3% of the logic cells moved by one site, one
# unused spare taken into use and two response pins swapped (eco/move_cells.tcl), where every
# pin must stay
LP_SELFTEST := build/checks/selftest/lp-count
.PHONY: lp-count-selftest
lp-count-selftest:
	@rm -rf $(LP_SELFTEST) && mkdir -p $(LP_SELFTEST)
	ODB=$(LP_RESULTS)/6_final.odb BAD_ODB=$(LP_SELFTEST)/moved.odb \
		openroad -no_init -no_splash -exit eco/move_cells.tcl > $(LP_SELFTEST)/bad_input.log 2>&1
	@if openroad -python -no_init -no_splash -exit eco/count_changes.py $(LP_BASE) $(LP_SELFTEST)/moved.odb \
			--moved-ports none > $(LP_SELFTEST)/check.log 2>&1; then \
		echo "FAIL selftest lp-count: passed on a database with 3% of the logic cells moved"; exit 1; \
	elif ! grep -Eq "^FAIL eco_cells: [0-9]+ instances" $(LP_SELFTEST)/check.log; then \
		echo "FAIL selftest lp-count: no instance count failure, see $(LP_SELFTEST)/check.log"; exit 1; \
	elif ! grep -q "^FAIL eco_pins: 2 pins changed" $(LP_SELFTEST)/check.log; then \
		echo "FAIL selftest lp-count: no pin failure, see $(LP_SELFTEST)/check.log"; exit 1; \
	elif ! grep -Eq "^FAIL eco_spares: [0-9]+ spare cells" $(LP_SELFTEST)/check.log; then \
		echo "FAIL selftest lp-count: no spare cell failure, see $(LP_SELFTEST)/check.log"; exit 1; \
	else \
		echo "PASS selftest lp-count: failed on the moved cells, the spare in use and the swapped pins as expected"; \
	fi
