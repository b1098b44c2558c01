# Carnallite-DMM speed grade dmm_950: the stages, views and checks of dmm at 950 MHz

# Any target of the level dmm at the level dmm_950, in its own folders (build/flow_950,
# build/views/dmm_950, build/checks/dmm_950, build/signoff/dmm_950): make place-950, make
# finish-950, make views-950, make skew-950
LEVEL_950 = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) DMM_LEVEL=dmm_950

%-950:
	+$(LEVEL_950) $*

# In make signoff the grade's flow starts after the base's and runs beside dmm_meco and dmm_eco
.PHONY: signoff-flow-950
SIGNOFF_LEVELS := base 950 $(filter-out base,$(SIGNOFF_LEVELS))
SIGNOFF_BESIDE += 950
signoff-flow-950:
	+$(LEVEL_950) signoff-flow-base
SIGNOFF_STEPS_950 := signoff-views-950 signoff-dmm-950 floorplan-check-950 utilization-950 xstate-gates-950 \
	scan-shift-950 skew-950 vt-share-950 spares-950
