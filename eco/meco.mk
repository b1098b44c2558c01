# Carnallite-DMM revision dmm_meco, the held overrun flag on the base revision's spare cells

MECO_WORK := build/meco
MECO_SOURCE := $(MECO_WORK)/source
MECO_PATCHES := $(sort $(wildcard eco/overrun/*.patch))
MECO_FROZEN := rtl tb model tests
MECO_SUMS := $(MECO_WORK)/source.sha256
MECO_CONFIG := signoff/dmm_meco.toml
MECO_BENCH_OUT ?= build/signoff/meco-bench
MECO_FUNCTION_OUT ?= build/signoff/meco-function

.PHONY: meco-source meco-sums meco-bench meco-function

# Copy, patch and cases of a revision
# Arguments: the revision's variable prefix (which names _SOURCE, _SUMS, _PATCHES and _FROZEN),
# its checksum target, its own files, and the generator of its design.json. The checksum file
# covers the frozen sources and the revision's own files, and it is rewritten only when a
# checksum changes, so the copy follows the contents and not the timestamps. Every hunk must
# match its context exactly, with no reject or backup left. design.json is written last, so a
# copy that failed on the way has none and is made again.
define patched_copy
$($(1)_SUMS): $(2)
	@mkdir -p $$(@D)
	@find $($(1)_FROZEN) design.json $(3) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' \
		| LC_ALL=C sort | xargs sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2):

$($(1)_SOURCE)/design.json: $($(1)_SUMS)
	rm -rf $($(1)_SOURCE)
	mkdir -p $($(1)_SOURCE)
	cp -r $($(1)_FROZEN) $($(1)_SOURCE)/
	find $($(1)_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(abspath $($(1)_PATCHES)); do \
		patch -d $($(1)_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $$$$file || exit 1; \
	done
	test -z "$$$$(find $($(1)_SOURCE) -name '*.rej' -o -name '*.orig')"
	PYTHONDONTWRITEBYTECODE=1 $$(PYTHON) $($(1)_SOURCE)/model/cases.py
	$$(PYTHON) $(4) design.json $($(1)_SOURCE)
endef

$(eval $(call patched_copy,MECO,meco-sums,eco/overrun eco/meco.mk,eco/overrun/design.py))

meco-source: $(MECO_SOURCE)/design.json

# Fast function checks on the patched copy
meco-bench: meco-source
	signoff run $(MECO_CONFIG) --only lock,design,bench --out $(MECO_BENCH_OUT)

meco-function: meco-source
	signoff run $(MECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(MECO_FUNCTION_OUT)

# Synthesis of the patched copy, which equivalence compares dmm_meco and dmm_eco with
# The base's synthesis settings, in a work folder of its own, on the patched sources.
MECO_SYNTH_WORK := $(MECO_WORK)/synth
MECO_SYNTH_RESULTS := $(MECO_SYNTH_WORK)/results/asap7/dmm/base
MECO_SYNTH := $(MECO_SYNTH_RESULTS)/1_synth.v
MECO_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(MECO_SYNTH_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL'

.PHONY: meco-synth meco meco-count meco-views views-meco signoff-dmm-meco

meco-synth: $(MECO_SYNTH)

$(MECO_SYNTH): $(MECO_SOURCE)/design.json constraints/dmm_func.sdc $(FLOW_SETTINGS)/common.txt \
		$(FLOW_SETTINGS)/Synthesis.txt
	rm -rf $(MECO_SYNTH_WORK)
	$(MECO_SYNTH_ORFS) VERILOG_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(MECO_SOURCE)/design.json'))['files']))")" \
		do-yosys-canonicalize do-yosys do-1_synth
	cp $(MECO_SYNTH_RESULTS)/1_2_yosys.v $@

# The change on the base's final database, metal only (eco/meco.tcl)
MECO_RESULTS := $(MECO_WORK)/results/asap7/dmm/meco
MECO_LOGS := $(MECO_WORK)/logs/asap7/dmm/meco
MECO_REPORTS := $(MECO_WORK)/reports/asap7/dmm/meco
MECO_BASE ?= $(FLOW_RESULTS)/6_final.odb
MECO_SIGNOFF_OUT := build/signoff/dmm_meco
MECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(MECO_WORK) FLOW_VARIANT=meco NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# As for the ECO, the steps after the change read it as it stands. In make signoff it is built after
# the base, and checked beside the I/O ECO's flow.
meco: $(MECO_RESULTS)/6_final.odb $(MECO_REPORTS)/6_final.png $(MECO_REPORTS)/6_final_change.png $(MECO_SYNTH)

.PHONY: signoff-flow-meco
SIGNOFF_LEVELS += meco
signoff-flow-meco: $(MECO_RESULTS)/6_final.odb $(MECO_REPORTS)/6_final.png $(MECO_REPORTS)/6_final_change.png $(MECO_SYNTH)
signoff-flow: signoff-flow-meco
SIGNOFF_STEPS_meco := meco-views signoff-dmm-meco meco-scan-shift meco-xstate-gates meco-skew meco-utilization meco-vt-share

# Three sessions: the change and the guides, the detailed route of the touched nets with every
# other net held, and the copy of their wires into the changed database with a rule check around
# them. A spare whose pin the router could not reach is avoided in the next attempt, and a rule
# check's marker on a new wire becomes a keep-out for it, for at most six attempts. The stage fails
# unless the last attempt leaves no marker of either kind. The held route's markers are the router's
# own last count in that session's log, which must agree with its report (flow/route_markers.py).
$(MECO_RESULTS)/6_1_fill.odb: $(MECO_BASE) eco/meco.tcl flow/route_held.tcl flow/route_splice.tcl
	@mkdir -p $(MECO_RESULTS) $(MECO_LOGS) $(MECO_REPORTS)
	rm -f $@ $(MECO_RESULTS)/6_0_meco* $(MECO_RESULTS)/meco_avoid.txt
	export MECO_BASE=$(abspath $(MECO_BASE)) ROUTE_HELD_STEM=6_0_meco ROUTE_HELD_TAG=MECO ROUTE_HELD_TOP=M4 \
		ROUTE_HELD_AVOID=$(abspath $(MECO_RESULTS))/meco_avoid.txt ROUTE_SPLICE_OUT=6_1_fill \
		ROUTE_SPLICE_SDC=$(abspath $(basename $(MECO_BASE)).sdc); \
	session() { \
		$(MECO_ORFS) run RUN_SCRIPT=$$1.tcl RUN_LOG_NAME_STEM=6_0_$$(basename $$1) > /dev/null \
			|| { grep "MECO\|ERROR" $(MECO_LOGS)/6_0_$$(basename $$1).log; exit 1; }; \
		grep "^MECO" $(MECO_LOGS)/6_0_$$(basename $$1).log; \
	}; \
	finished=no; \
	for attempt in 1 2 3 4 5 6; do \
		echo "MECO attempt $$attempt"; \
		session eco/meco; \
		rm -f $(MECO_REPORTS)/6_0_meco_drc.rpt; \
		session flow/route_held; \
		if $(PYTHON) flow/route_markers.py MECO $(MECO_LOGS)/6_0_route_held.log $(MECO_REPORTS)/6_0_meco_drc.rpt; then \
			session flow/route_splice; \
			if grep -q "^MECO drc_tiles [0-9]* markers_on_routed_nets 0$$" $(MECO_LOGS)/6_0_route_splice.log; then \
				finished=yes; break; \
			fi; \
		elif ! grep -q "^MECO spares_at_markers [1-9]" $(MECO_LOGS)/6_0_route_held.log; then \
			break; \
		fi; \
	done; \
	if [ $$finished != yes ]; then \
		rm -f $@; echo "MECO: the route of the touched nets left markers"; exit 1; \
	fi
	test -f $@

# No setup swaps: a swap changes a cell's threshold implant, which is not a metal mask
$(MECO_RESULTS)/6_0_eco_swaps.txt:
	@mkdir -p $(@D)
	: > $@

$(MECO_RESULTS)/6_final.odb: $(MECO_RESULTS)/6_1_fill.odb $(MECO_RESULTS)/6_0_eco_swaps.txt flow/eco.tcl flow/swaps.tcl
	$(MECO_ORFS) do-6_report do-gds
	cp $(MECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_final.sdc

# Layout pictures: the whole block, and the change's cells and wires alone
$(MECO_REPORTS)/6_final.png: $(MECO_RESULTS)/6_final.odb flow/save_image.tcl
	DMM_IMAGE_STAGE=6_final $(MECO_ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=image_6_final > /dev/null

$(MECO_REPORTS)/6_final_change.png: $(MECO_RESULTS)/6_final.odb eco/meco_image.tcl
	$(MECO_ORFS) run RUN_SCRIPT=eco/meco_image.tcl RUN_LOG_NAME_STEM=image_6_final_change > /dev/null
	grep "^MECO image" $(MECO_LOGS)/image_6_final_change.log

# Hand-off views of the revision, from its final database as it stands
views-meco: meco-views
meco-views:
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(MECO_RESULTS) VIEWS_OUT=build/views/dmm_meco \
		VIEWS_DATABASE=$(abspath $(MECO_RESULTS)/6_final.odb)

# The sign-off command on the revision
signoff-dmm-meco:
	@mkdir -p $(dir $(MECO_SIGNOFF_OUT))
	signoff run $(MECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(MECO_SIGNOFF_OUT) 2>&1 | tee $(MECO_SIGNOFF_OUT).log
	tail -n 1 $(MECO_SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

# Own checks on its netlist
# The change uses no spare flop and keeps the chain order, so the base's chain list holds.
MECO_CHECKS = CHECKS_WORK=build/checks/meco CELL_MODELS=$(CELL_MODELS) \
	FINAL_ODB=$(MECO_RESULTS)/6_final.odb FINAL_NETLIST=$(MECO_RESULTS)/6_final.v \
	SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb

.PHONY: meco-scan-shift meco-xstate-gates meco-skew meco-utilization meco-vt-share
meco-scan-shift meco-xstate-gates: $(CELL_MODELS)

meco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(MECO_CHECKS)

meco-xstate-gates:
	$(MAKE) --no-print-directory xstate-gates $(MECO_CHECKS)

meco-skew:
	$(MAKE) --no-print-directory skew SKEW_ODB=$(MECO_RESULTS)/6_final.odb CHECKS_WORK=build/checks/meco

meco-utilization:
	$(MAKE) --no-print-directory utilization $(MECO_CHECKS)

meco-vt-share:
	$(MAKE) --no-print-directory vt-share $(MECO_CHECKS)
