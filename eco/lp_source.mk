# Carnallite-DMM revision dmm_lp, each macro clock gated by its own port enable

LP_WORK := build/lp
LP_SOURCE := $(LP_WORK)/source
LP_PATCHES := $(sort $(wildcard eco/lowpower/*.patch))
LP_FROZEN := rtl tb model tests
LP_SUMS := $(LP_WORK)/source.sha256
LP_CONFIG := signoff/dmm_lp.toml
LP_BENCH_OUT ?= build/signoff/lp-bench
LP_FUNCTION_OUT ?= build/signoff/lp-function

.PHONY: lp-source lp-sums lp-bench lp-function

# Copy, patch and cases, by the template in eco/meco.mk
$(eval $(call patched_copy,LP,lp-sums,$(LP_PATCHES) eco/lowpower/design.py eco/lp_source.mk eco/meco.mk,eco/lowpower/design.py))

# The bench takes no case folder and reads tests/cases under the root, so the cases that the
# copy's model writes must be exactly those committed.
$(LP_WORK)/cases.same: $(LP_SOURCE)/design.json
	diff -r tests/cases $(LP_SOURCE)/tests/cases
	touch $@

lp-source: $(LP_SOURCE)/design.json $(LP_WORK)/cases.same

# Fast function checks on the patched copy
lp-bench: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP_BENCH_OUT)

lp-function: lp-source
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(LP_FUNCTION_OUT)

# Synthesis of the patched copy, which sign-off compares the layout with
# The base's synthesis settings, in a work folder of its own
LP_SYNTH_WORK := $(LP_WORK)/synth
LP_SYNTH_RESULTS := $(LP_SYNTH_WORK)/results/asap7/dmm/base
LP_SYNTH := $(LP_SYNTH_RESULTS)/1_synth.v
LP_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(LP_SYNTH_WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_SL'

.PHONY: lp-synth

lp-synth: $(LP_SYNTH)

$(LP_SYNTH): $(LP_SOURCE)/design.json constraints/dmm_func.sdc $(FLOW_SETTINGS)/common.txt \
		$(FLOW_SETTINGS)/Synthesis.txt
	rm -rf $(LP_SYNTH_WORK)
	$(LP_SYNTH_ORFS) VERILOG_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(LP_SOURCE)/design.json'))['files']))")" \
		do-yosys-canonicalize do-yosys do-1_synth
	cp $(LP_SYNTH_RESULTS)/1_2_yosys.v $@

# Proofs of the gated wrappers against the frozen ones
# The clock gate's model is made from the kit's Liberty at run time. The self-test gives the
# bank gate the write enable and the buffer's read gate the write port's enable, and each proof
# must then fail.
LP_PROOF := $(LP_WORK)/proof
LP_GATE_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LP_WRONG := $(LP_PROOF)/wrong

.PHONY: lp-proof lp-proof-selftest

$(LP_PROOF)/icg.sv: eco/lowpower/liberty_model.py $(LP_GATE_LIBERTY)
	@mkdir -p $(@D)
	$(PYTHON) eco/lowpower/liberty_model.py $(LP_GATE_LIBERTY) ICGx1_ASAP7_75t_L $@

lp-proof: lp-source $(LP_PROOF)/icg.sv
	eco/lowpower/prove.sh PASS $(LP_SOURCE) $(LP_SOURCE)/rtl $(LP_PROOF)/icg.sv $(LP_PROOF) bank buffer

lp-proof-selftest: lp-source $(LP_PROOF)/icg.sv
	rm -rf $(LP_WRONG)
	mkdir -p $(LP_WRONG)
	sed '/u_clock_gate (/,/);/s/(enable)/(write)/' $(LP_SOURCE)/rtl/dmm_sram_bank.sv > $(LP_WRONG)/dmm_sram_bank.sv
	sed '/u_read_gate (/,/);/s/(read_enable)/(write_enable)/' $(LP_SOURCE)/rtl/dmm_sram_buffer.sv > $(LP_WRONG)/dmm_sram_buffer.sv
	test $$(diff $(LP_SOURCE)/rtl/dmm_sram_bank.sv $(LP_WRONG)/dmm_sram_bank.sv | grep -c '^>') = 1
	test $$(diff $(LP_SOURCE)/rtl/dmm_sram_buffer.sv $(LP_WRONG)/dmm_sram_buffer.sv | grep -c '^>') = 1
	eco/lowpower/prove.sh FAIL $(LP_SOURCE) $(LP_WRONG) $(LP_PROOF)/icg.sv $(LP_WRONG) bank buffer
