# Carnallite-DMM own checks on the I/O ECO revision

# The ECO moves no register and keeps the chain order, so the base's chain list is traced through
# the buffers and delay cells that the ECO puts on scan paths. The floorplan rules read the base's
# synthesized and floorplan databases, which the ECO does not have.
ECO_CHECKS_WORK ?= build/checks/eco
ECO_FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
ECO_CHECKS = CHECKS_WORK=$(ECO_CHECKS_WORK) CELL_MODELS=$(CELL_MODELS) \
	FINAL_ODB=$(ECO_FINAL_ODB) FINAL_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb

.PHONY: eco-scan-shift eco-xstate-gates eco-utilization eco-vt-share

SIGNOFF_STEPS_eco += eco-scan-shift eco-xstate-gates eco-utilization eco-vt-share

# Gate models built once for both simulations
eco-scan-shift eco-xstate-gates: $(CELL_MODELS)

# Scan shift
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECKS)

# Four-state reset on gates
eco-xstate-gates:
	$(MAKE) --no-print-directory xstate-gates $(ECO_CHECKS)

# Floorplan rules and utilization
eco-utilization:
	$(MAKE) --no-print-directory utilization $(ECO_CHECKS) FLOORPLAN_FLAGS="--responses east"

# SLVT share
eco-vt-share:
	$(MAKE) --no-print-directory vt-share $(ECO_CHECKS)
