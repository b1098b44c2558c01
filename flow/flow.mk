# Carnallite-DMM physical design, stage by stage through OpenROAD-flow-scripts

# Level
# dmm_950, the 950 MHz grade, is built by the same stages from the same RTL in a folder of its
# own (make LEVEL-950 for any stage, flow/dmm_950.mk). Its period and constraints are set by level
# here and in config.mk.
DMM_LEVEL ?= dmm
ifeq ($(DMM_LEVEL),dmm_950)
FLOW_WORK := build/flow_950
FLOW_FUNC_SDC := constraints/dmm_950_func.sdc
# A drop-in for dmm, so it takes dmm's die (Carnallite-DMM specification, Floorplan) rather
# than one sized from its own netlist
FLOW_DIE_UM := 380.160 77.760
else ifeq ($(DMM_LEVEL),dmm)
FLOW_WORK := build/flow
FLOW_FUNC_SDC := constraints/dmm_func.sdc
else
$(error unknown level DMM_LEVEL=$(DMM_LEVEL))
endif

# Threads of each stage, pinned, since results repeat exactly only at a fixed count
# dmm_950 runs beside the ECO revisions' stages, so its routes take 8 threads.
FLOW_CORES ?= 8
ifeq ($(DMM_LEVEL),dmm_950)
ROUTE_CORES ?= 8
else
ROUTE_CORES ?= 12
endif
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dmm/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/dmm/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/dmm/base
FLOW_SETTINGS := $(FLOW_WORK)/settings
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line. Synthesis also leaves SLVT to the resizer.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) DMM_LEVEL=$(DMM_LEVEL)
ORFS = $(ORFS_COMMAND) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_SYNTH = $(ORFS_COMMAND) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL'

.PHONY: synth floorplan place cts global-route route route-repair finish flow-ci congestion

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_LOGS)/3_6_report_place.log $(FLOW_REPORTS)/3_place.png
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_LOGS)/4_2_report_clock.log
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.odb

# Settings of each stage
# A stage's file is rewritten only when its section of config.mk changes, so an edit to one
# stage's settings reruns that stage and the ones after it.
$(FLOW_SETTINGS)/common.txt: flow/config.mk
	@mkdir -p $(@D)
	@sed -n '1,/^# Synthesis$$/p' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_SETTINGS)/%.txt: flow/config.mk
	@mkdir -p $(@D)
	@sed -n '/^# $(subst _, ,$*)$$/,/^$$/p' $< > $@.new
	@test -s $@.new || { echo "config.mk has no section for $*"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) design.json $(FLOW_FUNC_SDC) \
		$(FLOW_SETTINGS)/common.txt $(FLOW_SETTINGS)/Synthesis.txt
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

# Floorplan: outline, macros and pins from floorplan.py, then scan swap, taps and grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.py flow/scan_swap.tcl \
		flow/pdn.tcl flow/parasitics.tcl $(FLOW_SETTINGS)/Floorplan.txt
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	DMM_DIE_UM="$(FLOW_DIE_UM)" openroad -python -exit flow/floorplan.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/2_0_floorplan.def \
		$(FLOW_REPORTS)/2_0_floorplan.rpt > $(FLOW_LOGS)/2_0_floorplan.log 2>&1 \
		|| { tail -5 $(FLOW_LOGS)/2_0_floorplan.log; exit 1; }
	$(ORFS) do-floorplan

# Global and detailed placement, with the spare cells placed and the scan chains stitched in between
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/global_place_post.tcl flow/spares.tcl \
		flow/scan_stitch.tcl flow/detail_place_pre.tcl $(FLOW_SETTINGS)/Placement.txt
	$(ORFS) do-place

$(FLOW_LOGS)/3_6_report_place.log: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place > /dev/null
	grep "^REPORT" $@

$(FLOW_REPORTS)/%.png: $(FLOW_RESULTS)/%.odb flow/save_image.tcl
	DMM_IMAGE_STAGE=$* $(ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=image_$* > /dev/null

# Clock tree: the project's own structure in place of the stock tree builder
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock_tree.tcl flow/vt_plan.tcl $(FLOW_SETTINGS)/Clock_tree.txt
	rm -f $(FLOW_RESULTS)/4_1_cts.odb $@
	$(ORFS) run RUN_SCRIPT=flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts > /dev/null \
		|| { tail -5 $(FLOW_LOGS)/4_1_cts.log; exit 1; }
	grep "^Clock tree: balance\|^Clock tree:.*buffers\|^VT \(cells\|swaps\|after\)" $(FLOW_LOGS)/4_1_cts.log
	cp $(FLOW_RESULTS)/4_1_cts.odb $@

$(FLOW_LOGS)/4_2_report_clock.log: $(FLOW_RESULTS)/4_cts.odb flow/report_clock.tcl
	$(ORFS) run RUN_SCRIPT=flow/report_clock.tcl RUN_LOG_NAME_STEM=4_2_report_clock > /dev/null
	grep "^REPORT" $@

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route_pre.tcl flow/clock_ndr.tcl \
		$(FLOW_SETTINGS)/Global_route.txt
	$(ORFS) do-5_1_grt

# The router's own final count in the route's session must be 0 and agree with its report
# (flow/route_markers.py), or the stage stops before fill
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_markers.py $(FLOW_SETTINGS)/Detailed_route.txt
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_REPORTS)/5_route_drc.rpt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(MAKE) --no-print-directory route-count
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

ROUTE_LOG ?= $(FLOW_LOGS)/5_2_route.log
ROUTE_REPORT ?= $(FLOW_REPORTS)/5_route_drc.rpt
.PHONY: route-count
route-count:
	$(PYTHON) flow/route_markers.py ROUTE $(ROUTE_LOG) $(ROUTE_REPORT)

# The rule check of flow/route_check.tcl and its repair (ROUTE_CHECK), on the base's final database
# and on a copy with two signal nets each given an M4 wire over a VDD shape (flow/route_check_bad.tcl)
# The check must find no marker on the final database, and on the copy markers that name those two
# nets alone; the repair of the copy must then end with a check without a marker.
ROUTE_CHECK_SELFTEST := build/checks/selftest/route-check
ROUTE_CHECK_SELFTEST_RESULTS = $(ROUTE_CHECK_SELFTEST)/$(1)/results/asap7/dmm/base
ROUTE_CHECK_SELFTEST_LOGS = $(ROUTE_CHECK_SELFTEST)/$(1)/logs/asap7/dmm/base
.PHONY: route-check-selftest route-check-selftest-force
route-check-selftest: $(FLOW_RESULTS)/6_final.odb flow/route_check.tcl flow/route_check_bad.tcl
	@rm -rf $(ROUTE_CHECK_SELFTEST)
	@for case in good bad; do mkdir -p $(call ROUTE_CHECK_SELFTEST_RESULTS,$$case); \
		cp $(FLOW_RESULTS)/6_final.sdc $(call ROUTE_CHECK_SELFTEST_RESULTS,$$case)/6_1_fill.sdc; done
	cp $(FLOW_RESULTS)/6_final.odb $(call ROUTE_CHECK_SELFTEST_RESULTS,good)/6_1_fill.odb
	ODB=$(FLOW_RESULTS)/6_final.odb BAD_ODB=$(call ROUTE_CHECK_SELFTEST_RESULTS,bad)/6_1_fill.odb \
		openroad -no_init -no_splash -exit flow/route_check_bad.tcl > $(ROUTE_CHECK_SELFTEST)/bad_input.log 2>&1 \
		|| { cat $(ROUTE_CHECK_SELFTEST)/bad_input.log; exit 1; }
	grep "^BAD" $(ROUTE_CHECK_SELFTEST)/bad_input.log
	sed -n 's/^BAD net \([^:]*\):.*/\1/p' $(ROUTE_CHECK_SELFTEST)/bad_input.log | sort -u > $(ROUTE_CHECK_SELFTEST)/bad_nets.txt
	@test $$(wc -l < $(ROUTE_CHECK_SELFTEST)/bad_nets.txt) = 2 \
		|| { echo "FAIL selftest route-check: the bad input does not name two nets"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call ROUTE_CHECK_SELFTEST_RESULTS,good)/6_1_fill.checked \
		> $(ROUTE_CHECK_SELFTEST)/good.log 2>&1; good=$$?; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call ROUTE_CHECK_SELFTEST_RESULTS,bad)/6_1_fill.checked \
		> $(ROUTE_CHECK_SELFTEST)/bad.log 2>&1; bad=$$?; \
	grep -h "^CHECK\|^PASS\|^FAIL" $(ROUTE_CHECK_SELFTEST)/good.log $(ROUTE_CHECK_SELFTEST)/bad.log; \
	good_check=$(call ROUTE_CHECK_SELFTEST_LOGS,good)/6_0_check_1.log; \
	bad_first=$(call ROUTE_CHECK_SELFTEST_LOGS,bad)/6_0_check_1.log; \
	bad_last=$(call ROUTE_CHECK_SELFTEST_LOGS,bad)/6_0_check_2.log; \
	if [ $$good != 0 ] || ! grep -q "^CHECK check_whole_die markers 0$$" $$good_check || [ -e $(call ROUTE_CHECK_SELFTEST_LOGS,good)/6_0_check_2.log ]; then \
		echo "FAIL selftest route-check: no clean check of the final database, see $(ROUTE_CHECK_SELFTEST)/good.log"; exit 1; \
	elif ! grep -q "^CHECK check_whole_die markers [1-9]" $$bad_first; then \
		echo "FAIL selftest route-check: no marker on the bad input, see $$bad_first"; exit 1; \
	elif ! sed -n 's/^CHECK nets_to_route_again 2: //p' $$bad_first | tr ' ' '\n' | sort \
			| cmp -s - $(ROUTE_CHECK_SELFTEST)/bad_nets.txt; then \
		echo "FAIL selftest route-check: the nets to route again are not the two bad nets, see $$bad_first"; exit 1; \
	elif [ $$bad != 0 ] || ! grep -q "^CHECK check_whole_die markers 0$$" $$bad_last; then \
		echo "FAIL selftest route-check: the repair of the bad input left markers, see $(ROUTE_CHECK_SELFTEST)/bad.log"; exit 1; \
	else \
		echo "PASS selftest route-check: no marker on the final database; markers on the two bad nets, which the repair routed again clean"; \
	fi

# The check and repair of one case's 6_1_fill.odb, as in the hold stage
$(ROUTE_CHECK_SELFTEST)/%/results/asap7/dmm/base/6_1_fill.checked: route-check-selftest-force
	$(call ROUTE_CHECK,$(ORFS) WORK_HOME=$(ROUTE_CHECK_SELFTEST)/$*,$(call ROUTE_CHECK_SELFTEST_LOGS,$*))
	touch $@
route-check-selftest-force:

# Repair of the routed database's shorts, tried in run r06b and not part of the flow: it left more
# markers than it removed. It writes 5_4_repair.odb beside the routed database.
route-repair: $(FLOW_RESULTS)/5_route.odb flow/route_extract.tcl flow/route_repair.tcl
	rm -f $(FLOW_RESULTS)/5_4_repair.odb
	$(ORFS) run RUN_SCRIPT=flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_extract > /dev/null
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair > /dev/null
	grep "^REPAIR" $(FLOW_LOGS)/5_4_repair.log
	test -f $(FLOW_RESULTS)/5_4_repair.odb

# Clock balance: LVT to SLVT swaps of clock tree cells from the extracted arrivals, found in a
# session that extracts the routed database and writes none, then applied to the routed database
$(FLOW_RESULTS)/6_0_clock_swaps.txt: $(FLOW_RESULTS)/5_route.odb flow/clock_balance.tcl $(FLOW_SETTINGS)/Finish.txt
	rm -f $@
	$(ORFS) run RUN_SCRIPT=flow/clock_balance.tcl RUN_LOG_NAME_STEM=6_0_clock_balance > /dev/null
	grep "^CLOCK [a-z]* arrival\|^CLOCK swaps" $(FLOW_LOGS)/6_0_clock_balance.log
	test -f $@

$(FLOW_RESULTS)/5_4_clock.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_0_clock_swaps.txt flow/clock_apply.tcl \
		flow/swaps.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=flow/clock_apply.tcl RUN_LOG_NAME_STEM=5_4_clock > /dev/null
	grep "^ECO applied" $(FLOW_LOGS)/5_4_clock.log
	test -f $@

# Hold on the routed database
# Hold is timed on extracted parasitics in both modes at both corners, a session each, and the
# endpoints below the flow's margin get delay cells (flow/hold_fix.tcl). The repaired database is
# timed the same way again, and the stage fails if an endpoint then misses hold. The I/O ECO runs
# the same stage. Arguments: database stem, flow command, log folder, SDC of mode func.
FLOW_SHIFT_SDC := constraints/dmm_shift.sdc
HOLD_PLAN = rm -f $@ $@.* && \
	HOLD_DATABASE=$(1) $(2) HOLD_SLACK_MARGIN=$(HOLD_STAGE_MARGIN) run RUN_SCRIPT=flow/hold_extract.tcl RUN_LOG_NAME_STEM=$(1)_extract > /dev/null && \
	jobs="" && \
	for mode in func shift; do \
		for corner in slow fast; do \
			HOLD_DATABASE=$(1) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_LIST=$(abspath $@).$$mode.$$corner \
			HOLD_SDC=$$( [ $$mode = func ] && echo $(4) || echo $(FLOW_SHIFT_SDC) ) \
			$(2) HOLD_SLACK_MARGIN=$(HOLD_STAGE_MARGIN) run RUN_SCRIPT=flow/hold_plan.tcl RUN_LOG_NAME_STEM=$(1)_hold_$${mode}_$$corner > /dev/null & \
			jobs="$$jobs $$!"; \
		done; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "^HOLD" $(3)/$(1)_hold_*.log; \
	test $$status = 0 && cat $@.func.slow $@.func.fast $@.shift.slow $@.shift.fast > $@

# The repair: delay cells of HOLD_CELL, at most HOLD_MAX_CHAIN on an endpoint (flow/hold_fix.tcl),
# then the route. With HOLD_ROUTE = held, the default, the touched nets are first routed with every
# other net held (flow/route_held.tcl) and their wires copied into the repaired database and
# checked there (flow/route_splice.tcl); the held nets at a marker are released and routed with
# the touched nets in the next session, for at most four sessions. If markers are still left, or
# with HOLD_ROUTE = all, every signal net is routed again from its guides (flow/hold_route_all.tcl),
# as in release 1.1, in at most three sessions (a pin without access stops one, and its net is
# routed again in the next). The stage fails unless the route that it keeps has no marker.
# The stage repairs the endpoints below HOLD_STAGE_MARGIN in its plans, which time hold as sign-off
# does and agreed with it within 0.2 ps (runs e08 and m01). At the flow's 10 ps margin, r09 needed
# 46 delay cells, and the held route of their 99 nets broke the corner spacing of M2 and M3 at 16 or
# 17 places in every session; at 2 ps it needed one cell, and the held route of 3 nets converged in
# two sessions (runs/r09-base-with-spares.rst).
HOLD_ROUTE ?= held
HOLD_STAGE_MARGIN ?= 2

# The stage's settings, rewritten only when they change, so that the plans are made again then
HOLD_SETTINGS := $(FLOW_SETTINGS)/hold_stage.txt
$(HOLD_SETTINGS): hold-settings
	@mkdir -p $(@D)
	@echo "HOLD_STAGE_MARGIN=$(HOLD_STAGE_MARGIN) HOLD_ROUTE=$(HOLD_ROUTE)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
.PHONY: hold-settings
hold-settings:
# Arguments: database stem, flow command, list of the plans, SDC of mode func, log folder.
# Each route's session is judged by the router's own final count in its log, which must agree with
# the session's report (flow/route_markers.py).
HOLD_REPORT = $(subst /logs/,/reports/,$(5))/6_0_hold_drc.rpt
HOLD_FIX = rm -f $@ $(dir $@)6_0_hold* && \
	HOLD_DATABASE=$(1) HOLD_SDC=$(4) HOLD_LISTS=$(abspath $(3)) HOLD_CELL=BUFx2_ASAP7_75t_L HOLD_MAX_CHAIN=4 \
		$(2) HOLD_SLACK_MARGIN=$(HOLD_STAGE_MARGIN) run RUN_SCRIPT=flow/hold_fix.tcl RUN_LOG_NAME_STEM=6_0_hold_fix > /dev/null && \
	grep "^HOLD" $(5)/6_0_hold_fix.log | grep -v "^HOLD placed" && \
	if grep -q "^HOLD nothing to repair" $(5)/6_0_hold_fix.log; then \
		test -f $@; \
	else \
		export ROUTE_HELD_STEM=6_0_hold ROUTE_HELD_TAG=HOLD ROUTE_HELD_RELEASE=1 ROUTE_SPLICE_OUT=6_1_fill \
			ROUTE_SPLICE_SDC=$(abspath $(dir $@))/6_0_hold_edit.sdc && \
		route=all && \
		for session in $(if $(filter held,$(HOLD_ROUTE)),1 2 3 4); do \
			rm -f $(HOLD_REPORT); \
			$(2) run RUN_SCRIPT=flow/route_held.tcl RUN_LOG_NAME_STEM=6_0_hold_route > /dev/null || exit 1; \
			grep "^HOLD" $(5)/6_0_hold_route.log; \
			if $(PYTHON) flow/route_markers.py HOLD $(5)/6_0_hold_route.log $(HOLD_REPORT); then \
				$(2) run RUN_SCRIPT=flow/route_splice.tcl RUN_LOG_NAME_STEM=6_0_hold_splice > /dev/null || exit 1; \
				grep "^HOLD" $(5)/6_0_hold_splice.log | grep -v "^HOLD wire "; \
				if grep -q "^HOLD drc_tiles [0-9]* markers_on_routed_nets 0$$" $(5)/6_0_hold_splice.log; then \
					route=held; break; \
				fi; \
			else \
				grep -q "^HOLD nets_to_release [1-9]" $(5)/6_0_hold_route.log || break; \
			fi; \
		done && \
		if [ $$route = held ]; then \
			true; \
		else \
			rm -f $@ $(dir $@)6_0_hold_access.txt; \
			for attempt in 1 2 3; do \
				log=$(5)/6_0_hold_route_all_$$attempt.log; \
				if HOLD_ROUTE_LOG=$(abspath $(5))/6_0_hold_route_all_$$attempt.log \
						$(2) run RUN_SCRIPT=flow/hold_route_all.tcl RUN_LOG_NAME_STEM=6_0_hold_route_all_$$attempt > /dev/null; then \
					break; \
				fi; \
				grep "^HOLD" $$log; \
				grep -q "^HOLD route again" $$log && [ $$attempt -lt 3 ] || exit 1; \
			done && \
			grep "^HOLD" $$log && \
			$(PYTHON) flow/route_markers.py HOLD $$log $(HOLD_REPORT) && \
			$(call ROUTE_CHECK,$(2),$(5)); \
		fi && \
		test -f $@; \
	fi

# The rule check of the fallback route over the whole die (flow/route_check.tcl), and its repair
# The router's own count of the route of every signal net leaves out some rules against a special
# net's shapes, so the route that the fallback writes (6_1_fill.odb) is checked again over the whole
# die. The signal nets at its markers lose their wires and are routed with every other net held and
# a keep-out at each marker, and their wires are copied back into 6_1_fill.odb (flow/route_held.tcl
# and flow/route_splice.tcl, with the held nets at a marker of a session released into the next, for
# at most four sessions). The whole die is then checked again, for at most three checks, and the
# stage fails unless the last check has no marker. Arguments: flow command, log folder.
ROUTE_CHECK_REPORT = $(subst /logs/,/reports/,$(2))/6_0_check_drc.rpt
ROUTE_CHECK = for check in 1 2 3; do \
		rm -f $(dir $@)6_0_check_*; \
		ROUTE_CHECK_DATABASE=6_1_fill ROUTE_HELD_STEM=6_0_check ROUTE_HELD_TAG=CHECK \
			$(1) run RUN_SCRIPT=flow/route_check.tcl RUN_LOG_NAME_STEM=6_0_check_$$check > /dev/null || exit 1; \
		grep "^CHECK" $(2)/6_0_check_$$check.log | grep -v "^CHECK check_supply"; \
		grep -q "^CHECK check_whole_die markers 0$$" $(2)/6_0_check_$$check.log && break; \
		[ $$check -lt 3 ] || { echo "CHECK: the route of every signal net still has markers"; exit 1; }; \
		export ROUTE_HELD_STEM=6_0_check ROUTE_HELD_TAG=CHECK ROUTE_HELD_RELEASE=1 ROUTE_SPLICE_OUT=6_1_fill \
			ROUTE_SPLICE_SDC=$(abspath $(dir $@))/6_0_check_edit.sdc; \
		repaired=0; \
		for session in 1 2 3 4; do \
			rm -f $(ROUTE_CHECK_REPORT); \
			$(1) run RUN_SCRIPT=flow/route_held.tcl RUN_LOG_NAME_STEM=6_0_check_route > /dev/null || exit 1; \
			grep "^CHECK" $(2)/6_0_check_route.log; \
			if $(PYTHON) flow/route_markers.py CHECK $(2)/6_0_check_route.log $(ROUTE_CHECK_REPORT); then \
				$(1) run RUN_SCRIPT=flow/route_splice.tcl RUN_LOG_NAME_STEM=6_0_check_splice > /dev/null || exit 1; \
				grep "^CHECK" $(2)/6_0_check_splice.log | grep -v "^CHECK wire "; \
				if grep -q "^CHECK drc_tiles [0-9]* markers_on_routed_nets 0$$" $(2)/6_0_check_splice.log; then \
					repaired=1; break; \
				fi; \
			else \
				grep -q "^CHECK nets_to_release [1-9]" $(2)/6_0_check_route.log || break; \
			fi; \
		done; \
		[ $$repaired = 1 ] || { echo "CHECK: the repair's held route left markers"; exit 1; }; \
	done

HOLD_CHECK = awk '$$4 < 0 { print "HOLD still failing:", $$0; failed = 1 } END { exit failed }' $@

ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES)

$(FLOW_RESULTS)/5_4_clock_hold.txt: $(FLOW_RESULTS)/5_4_clock.odb flow/hold_extract.tcl flow/hold_plan.tcl \
		$(FLOW_FUNC_SDC) $(FLOW_SHIFT_SDC) $(HOLD_SETTINGS) $(FLOW_SETTINGS)/Slew_on_the_routed_database.txt
	$(call HOLD_PLAN,5_4_clock,$(ORFS_ROUTE),$(FLOW_LOGS),$(FLOW_FUNC_SDC))

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_4_clock_hold.txt flow/hold_fix.tcl flow/route_held.tcl \
		flow/route_splice.tcl flow/hold_route_all.tcl flow/route_markers.py flow/route_check.tcl
	$(call HOLD_FIX,5_4_clock,$(ORFS_ROUTE),$<,$(FLOW_FUNC_SDC),$(FLOW_LOGS))

$(FLOW_RESULTS)/6_1_fill_hold.txt: $(FLOW_RESULTS)/6_1_fill.odb
	$(call HOLD_PLAN,6_1_fill,$(ORFS_ROUTE),$(FLOW_LOGS),$(FLOW_FUNC_SDC))
	$(HOLD_CHECK)

# Setup ECO: the swaps are found in a session that extracts the hold stage's database and writes
# none, and applied before the final report to the database that was never extracted
$(FLOW_RESULTS)/6_0_eco_swaps.txt: $(FLOW_RESULTS)/6_1_fill.odb flow/eco_plan.tcl $(FLOW_SETTINGS)/Finish.txt
	rm -f $@
	$(ORFS) run RUN_SCRIPT=flow/eco_plan.tcl RUN_LOG_NAME_STEM=6_0_eco_plan > /dev/null
	grep "^ECO" $(FLOW_LOGS)/6_0_eco_plan.log
	test -f $@

# Final database, netlist, parasitics and GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_1_fill_hold.txt $(FLOW_RESULTS)/6_0_eco_swaps.txt flow/eco.tcl \
		flow/swaps.tcl $(FLOW_SETTINGS)/Finish.txt
	$(ORFS) do-6_report do-gds
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	grep "^ECO" $(FLOW_LOGS)/6_report.log

# Global route of the tree's database for its congestion map
congestion: $(FLOW_RESULTS)/4_cts.odb flow/congestion.tcl flow/global_route_pre.tcl
	DMM_REPORT_STAGE=4_cts $(ORFS) run RUN_SCRIPT=flow/congestion.tcl RUN_LOG_NAME_STEM=4_8_congestion > /dev/null
	grep -A12 "Final congestion report" $(FLOW_LOGS)/4_8_congestion.log

# Continuous integration: through global placement, then the placed database is checked in each mode
flow-ci: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in flow func shift; do \
		DMM_CHECK_MODE=$$mode $(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_$$mode > /dev/null || true; \
	done
	python3 flow/check_place.py $(FLOW_LOGS) $(FLOW_REPORTS)
