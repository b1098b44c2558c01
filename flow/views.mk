# Carnallite-DMM hand-off views of the routed block

VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_OUT ?= build/views/$(DMM_LEVEL)
VIEWS_LOGS ?= $(dir $(VIEWS_OUT))logs/$(notdir $(VIEWS_OUT))
VIEWS_DESIGN := dmm
VIEWS_CORNERS := slow typical fast
VIEWS_DATABASE := $(VIEWS_SOURCE)/6_final.odb
VIEWS_FUNC_SDC ?= $(FLOW_FUNC_SDC)
VIEWS_LIMITS ?= signoff/$(DMM_LEVEL).limits.toml
VIEWS_SHIFT_SDC ?= constraints/dmm_shift.sdc
VIEWS_OPENROAD = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_OUT=$(VIEWS_OUT) VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_LIMITS=$(VIEWS_LIMITS) \
	openroad -no_init -no_splash -exit -threads 4

VIEWS_LAYOUT := $(addprefix $(VIEWS_OUT)/$(VIEWS_DESIGN),.lef .v _pins.txt _sram_power.txt)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(corner).spef)
VIEWS_LIBERTY := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_DESIGN)_$(mode)_$(corner).lib))
VIEWS_SDC := $(VIEWS_OUT)/$(VIEWS_DESIGN)_func.sdc $(VIEWS_OUT)/$(VIEWS_DESIGN)_shift.sdc

.PHONY: views

views: $(VIEWS_OUT)/$(VIEWS_DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)
	@ls -l $^

# Layout
# The flow writes the GDS in the same step as the final database.
$(VIEWS_OUT)/$(VIEWS_DESIGN).gds: $(VIEWS_DATABASE)
	@mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/6_final.gds $@

# Abstract, netlist, pin order and SRAM power
$(VIEWS_LAYOUT) &: $(VIEWS_DATABASE) flow/views_layout.tcl $(VIEWS_LIMITS)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@rm -f $(VIEWS_LAYOUT)
	$(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_LOGS)/layout.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/layout.log; rm -f $(VIEWS_LAYOUT); exit 1; }

# Parasitics, one extraction for every corner
$(VIEWS_SPEF) &: $(VIEWS_DATABASE) flow/views_spef.tcl
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@rm -f $(VIEWS_SPEF)
	$(VIEWS_OPENROAD) flow/views_spef.tcl > $(VIEWS_LOGS)/spef.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/spef.log; rm -f $(VIEWS_SPEF); exit 1; }
	@for spef in $(VIEWS_SPEF); do \
		grep -q "^\*D_NET" $$spef || { echo "$$spef has no extracted net"; rm -f $(VIEWS_SPEF); exit 1; }; \
	done

# Timing models, one session a corner and mode
# With several corners loaded, every model would get the slow corner's clock-to-output.
define VIEWS_TIMING_MODEL
	@rm -f $@
	VIEWS_CORNER=$* VIEWS_MODE=$(1) VIEWS_MODE_SDC=$(2) $(VIEWS_OPENROAD) flow/views_timing.tcl \
		> $(VIEWS_LOGS)/timing_$(1)_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/timing_$(1)_$*.log; rm -f $@; exit 1; }
	@grep "unannotated" $(VIEWS_LOGS)/timing_$(1)_$*.log
	@test -s $@
endef

$(VIEWS_OUT)/$(VIEWS_DESIGN)_func_%.lib: $(VIEWS_OUT)/$(VIEWS_DESIGN)_%.spef $(VIEWS_DATABASE) \
		flow/views_timing.tcl flow/views_sdc.tcl $(VIEWS_FUNC_SDC)
	$(call VIEWS_TIMING_MODEL,func,$(VIEWS_FUNC_SDC))

$(VIEWS_OUT)/$(VIEWS_DESIGN)_shift_%.lib: $(VIEWS_OUT)/$(VIEWS_DESIGN)_%.spef $(VIEWS_DATABASE) \
		flow/views_timing.tcl flow/views_sdc.tcl $(VIEWS_SHIFT_SDC)
	$(call VIEWS_TIMING_MODEL,shift,$(VIEWS_SHIFT_SDC))

# Constraints of both modes, with the reference register of the port budgets named
define VIEWS_HANDOFF_SDC
	@mkdir -p $(@D) $(VIEWS_LOGS)
	@rm -f $@
	VIEWS_MODE=$(1) VIEWS_SDC_FILE=$< $(VIEWS_OPENROAD) flow/views_sdc_handoff.tcl > $(VIEWS_LOGS)/sdc_$(1).log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/sdc_$(1).log; rm -f $@; exit 1; }
	@grep "^Hand-off SDC" $(VIEWS_LOGS)/sdc_$(1).log
	@if grep -n "/opt\|signoff" $@; then echo "$@ names a path outside the project"; rm -f $@; exit 1; fi
endef

$(VIEWS_OUT)/$(VIEWS_DESIGN)_func.sdc: $(VIEWS_FUNC_SDC) $(VIEWS_DATABASE) $(VIEWS_SPEF) flow/views_sdc_handoff.tcl
	$(call VIEWS_HANDOFF_SDC,func)

$(VIEWS_OUT)/$(VIEWS_DESIGN)_shift.sdc: $(VIEWS_SHIFT_SDC) $(VIEWS_DATABASE) $(VIEWS_SPEF) flow/views_sdc_handoff.tcl
	$(call VIEWS_HANDOFF_SDC,shift)
