# Carnallite-DMM I/O ECO revision, on the base revision's final database

ECO_WORK := build/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/dmm/eco
ECO_LOGS := $(ECO_WORK)/logs/asap7/dmm/eco
ECO_BASE ?= $(FLOW_RESULTS)/6_final.odb
ECO_FUNC_SDC := constraints/dmm_eco_func.sdc
ECO_SIGNOFF_OUT := build/signoff/dmm_eco
ECO_SELFTEST := build/checks/selftest/eco-count

# The base's settings, in a work folder of its own. The final report runs the port report in
# place of the base's setup ECO, whose list of swaps belongs to the base database.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	PRE_FINAL_REPORT_TCL= POST_FINAL_REPORT_TCL=eco/report_ports.tcl

.PHONY: eco eco-count eco-count-selftest eco-views signoff-dmm-eco

eco: $(ECO_RESULTS)/6_final.odb eco-count

# Pins, repeaters and incremental routing
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE) eco/io_eco.tcl $(ECO_FUNC_SDC) flow/global_route_pre.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_BASE=$(abspath $(ECO_BASE)) ECO_SDC=$(ECO_FUNC_SDC) \
		$(ECO_ORFS) run RUN_SCRIPT=eco/io_eco.tcl RUN_LOG_NAME_STEM=6_0_io_eco > /dev/null
	grep "^ECO" $(ECO_LOGS)/6_0_io_eco.log

# Final database, netlist, parasitics and GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb eco/report_ports.tcl
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	grep "^ECO" $(ECO_LOGS)/6_report.log

# Instances added, removed, resized or moved, at most 2% of the base's
eco-count: $(ECO_RESULTS)/6_final.odb
	openroad -python -no_init -no_splash -exit eco/count_changes.py $(ECO_BASE) $(ECO_RESULTS)/6_final.odb

# The count on a copy of the ECO database with 3% of the logic cells moved by one site
eco-count-selftest: $(ECO_RESULTS)/6_final.odb
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	ODB=$(ECO_RESULTS)/6_final.odb BAD_ODB=$(ECO_SELFTEST)/moved.odb \
		openroad -no_init -no_splash -exit eco/move_cells.tcl > $(ECO_SELFTEST)/bad_input.log 2>&1
	@if openroad -python -no_init -no_splash -exit eco/count_changes.py $(ECO_BASE) $(ECO_SELFTEST)/moved.odb \
			> $(ECO_SELFTEST)/check.log 2>&1; then \
		echo "FAIL selftest eco-count: passed on a database with 3% of the logic cells moved"; exit 1; \
	elif ! grep -Eq "^FAIL eco_cells: [0-9]+ instances" $(ECO_SELFTEST)/check.log; then \
		echo "FAIL selftest eco-count: failed without the expected message, see $(ECO_SELFTEST)/check.log"; exit 1; \
	else \
		echo "PASS selftest eco-count: failed on a database with 3% of the logic cells moved as expected"; \
	fi

# Hand-off views of the ECO revision, from its final database as it stands
eco-views:
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO_RESULTS) VIEWS_OUT=build/views/dmm_eco \
		VIEWS_DATABASE=$(abspath $(ECO_RESULTS)/6_final.odb) VIEWS_FUNC_SDC=$(ECO_FUNC_SDC)

# The sign-off command on the ECO revision
signoff-dmm-eco:
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run signoff/dmm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_SIGNOFF_OUT).log
	tail -n 1 $(ECO_SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"
