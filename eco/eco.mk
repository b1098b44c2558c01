# Carnallite-DMM I/O ECO revision, on the base revision's final database

ECO_WORK := build/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/dmm/eco
ECO_LOGS := $(ECO_WORK)/logs/asap7/dmm/eco
ECO_REPORTS := $(ECO_WORK)/reports/asap7/dmm/eco
ECO_BASE ?= $(FLOW_RESULTS)/6_final.odb
ECO_FUNC_SDC := constraints/dmm_eco_func.sdc
ECO_SIGNOFF_OUT := build/signoff/dmm_eco
ECO_SELFTEST := build/checks/selftest/eco-count

# The base's settings, in a work folder of its own. The final report also reports the ports.
# Every stage of the ECO runs on ECO_CORES threads, since its results repeat exactly only at a fixed
# count.
ECO_CORES ?= 7
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	POST_FINAL_REPORT_TCL=eco/report_ports.tcl

.PHONY: eco eco-count eco-count-selftest eco-skew eco-views views-eco signoff-dmm-eco

# The steps after the ECO's database read it as it stands and fail if it is missing, so that make
# signoff does not build it a second time after a failure.
eco: $(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/6_final.png
	$(MAKE) --no-print-directory eco-count

# In make signoff the ECO is built after the base and dmm_meco, from the base's final database
.PHONY: signoff-flow-eco
SIGNOFF_LEVELS += eco
signoff-flow-eco: $(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/6_final.png
signoff-flow: signoff-flow-eco
SIGNOFF_STEPS_eco := eco-views signoff-dmm-eco eco-count eco-count-selftest eco-skew

# Pins, drivers, repeaters and routing
# The detailed route runs once, and the stage fails unless the router's own last count in the
# session's log is 0 and agrees with its report (flow/route_markers.py).
$(ECO_RESULTS)/6_0_io_eco.odb: $(ECO_BASE) eco/io_eco.tcl flow/route_markers.py $(ECO_FUNC_SDC) flow/global_route_pre.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@ $(ECO_REPORTS)/6_0_io_eco_drc.rpt
	ECO_BASE=$(abspath $(ECO_BASE)) ECO_SDC=$(ECO_FUNC_SDC) \
		$(ECO_ORFS) run RUN_SCRIPT=eco/io_eco.tcl RUN_LOG_NAME_STEM=6_0_io_eco > /dev/null \
		|| { grep "^ECO\|ERROR" $(ECO_LOGS)/6_0_io_eco.log; exit 1; }
	grep "^ECO" $(ECO_LOGS)/6_0_io_eco.log
	$(PYTHON) flow/route_markers.py ECO $(ECO_LOGS)/6_0_io_eco.log $(ECO_REPORTS)/6_0_io_eco_drc.rpt \
		|| { rm -f $@; exit 1; }

# Hold on the routed database, as in the base flow (HOLD_PLAN, HOLD_FIX and HOLD_CHECK in
# flow/flow.mk)
$(ECO_RESULTS)/6_0_io_eco_hold.txt: $(ECO_RESULTS)/6_0_io_eco.odb flow/hold_extract.tcl flow/hold_plan.tcl \
		$(ECO_FUNC_SDC) $(FLOW_SHIFT_SDC) $(HOLD_SETTINGS)
	$(call HOLD_PLAN,6_0_io_eco,$(ECO_ORFS),$(ECO_LOGS),$(ECO_FUNC_SDC))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_io_eco_hold.txt flow/hold_fix.tcl flow/route_held.tcl \
		flow/route_splice.tcl flow/hold_route_all.tcl flow/route_check.tcl
	$(call HOLD_FIX,6_0_io_eco,$(ECO_ORFS),$<,$(ECO_FUNC_SDC),$(ECO_LOGS))

$(ECO_RESULTS)/6_1_fill_hold.txt: $(ECO_RESULTS)/6_1_fill.odb
	$(call HOLD_PLAN,6_1_fill,$(ECO_ORFS),$(ECO_LOGS),$(ECO_FUNC_SDC))
	$(HOLD_CHECK)

# Setup ECO, as in the base flow: the swaps are found on an extracted copy of the hold stage's
# database and applied before the final report (flow/eco_plan.tcl and flow/eco.tcl). The ECO keeps
# the base's clock tree, whose balance swaps are already in the base's final database.
$(ECO_RESULTS)/6_0_eco_swaps.txt: $(ECO_RESULTS)/6_1_fill.odb flow/eco_plan.tcl
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_plan.tcl RUN_LOG_NAME_STEM=6_0_eco_plan > /dev/null
	grep "^ECO" $(ECO_LOGS)/6_0_eco_plan.log
	test -f $@

# Final database, netlist, parasitics and GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill_hold.txt $(ECO_RESULTS)/6_0_eco_swaps.txt flow/eco.tcl \
		flow/swaps.tcl eco/report_ports.tcl
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	grep "^ECO" $(ECO_LOGS)/6_report.log

# Layout picture, as for the base
$(ECO_REPORTS)/6_final.png: $(ECO_RESULTS)/6_final.odb flow/save_image.tcl
	DMM_IMAGE_STAGE=6_final $(ECO_ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=image_6_final > /dev/null

# Instances added, removed, resized or moved, at most 2% of the base's, and the spare cells
eco-count:
	openroad -python -no_init -no_splash -exit eco/count_changes.py $(ECO_BASE) $(ECO_RESULTS)/6_final.odb

# The checks on a copy of the ECO database with 3% of the logic cells moved by one site, one unused
# spare taken into use and two response pins swapped
eco-count-selftest:
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	ODB=$(ECO_RESULTS)/6_final.odb BAD_ODB=$(ECO_SELFTEST)/moved.odb \
		openroad -no_init -no_splash -exit eco/move_cells.tcl > $(ECO_SELFTEST)/bad_input.log 2>&1
	@if openroad -python -no_init -no_splash -exit eco/count_changes.py $(ECO_BASE) $(ECO_SELFTEST)/moved.odb \
			> $(ECO_SELFTEST)/check.log 2>&1; then \
		echo "FAIL selftest eco-count: passed on a database with 3% of the logic cells moved"; exit 1; \
	elif ! grep -Eq "^FAIL eco_cells: [0-9]+ instances" $(ECO_SELFTEST)/check.log; then \
		echo "FAIL selftest eco-count: no instance count failure, see $(ECO_SELFTEST)/check.log"; exit 1; \
	elif ! grep -q "^FAIL eco_pins: the response pins" $(ECO_SELFTEST)/check.log; then \
		echo "FAIL selftest eco-count: no pin order failure, see $(ECO_SELFTEST)/check.log"; exit 1; \
	elif ! grep -Eq "^FAIL eco_spares: [0-9]+ spare cells" $(ECO_SELFTEST)/check.log; then \
		echo "FAIL selftest eco-count: no spare cell failure, see $(ECO_SELFTEST)/check.log"; exit 1; \
	else \
		echo "PASS selftest eco-count: failed on the moved cells, the spare in use and the swapped pins as expected"; \
	fi

# Clock skew on the ECO database, whose clock nets kept their wires while every signal net was
# routed again
eco-skew:
	$(MAKE) --no-print-directory skew SKEW_ODB=$(ECO_RESULTS)/6_final.odb CHECKS_WORK=build/checks/eco

# Hand-off views of the ECO revision, from its final database as it stands
views-eco: eco-views
eco-views:
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO_RESULTS) VIEWS_OUT=build/views/dmm_eco \
		VIEWS_DATABASE=$(abspath $(ECO_RESULTS)/6_final.odb) VIEWS_FUNC_SDC=$(ECO_FUNC_SDC)

# The sign-off command on the ECO revision
signoff-dmm-eco:
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run signoff/dmm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_SIGNOFF_OUT).log
	tail -n 1 $(ECO_SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

include eco/checks.mk
