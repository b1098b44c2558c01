# Carnallite-DMM sign-off: flow, views, the sign-off command and the own checks

SIGNOFF_OUT := build/signoff/dmm
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/steps
SIGNOFF_MAKEFLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Levels in build order, each with a flow target signoff-flow-LEVEL and its steps SIGNOFF_STEPS_LEVEL.
# eco/meco.mk and eco/eco.mk add theirs. The base's steps also take the own checks.
SIGNOFF_LEVELS := base
SIGNOFF_STEPS_base := signoff-views signoff-dmm

.PHONY: signoff signoff-flow signoff-flow-base signoff-views signoff-dmm

# Each level's flow runs in turn, and as soon as it has run, that level's views, sign-off command
# and own checks start beside the next level's flow: they only read its results, so the base is
# signed off while dmm_meco and dmm_eco are built. Each step has a log of its own, and the steps
# are reported in a fixed order once all have ended. Every step runs whatever failed before it,
# and the target fails if any one did. The own checks are taken from the prerequisites of
# own-checks. The gate models that several of them share are built before the first steps start.
signoff:
	@checks=$$($(MAKE) $(SIGNOFF_MAKEFLAGS) -pq own-checks 2>/dev/null | sed -n 's/^own-checks: *//p'); \
	test -n "$$checks" || { echo "own-checks lists no check"; exit 1; }; \
	$(foreach level,$(SIGNOFF_LEVELS),steps_$(level)="$(SIGNOFF_STEPS_$(level))";) \
	steps_base="$$steps_base $$checks"; \
	passed=0; \
	failed=0; \
	mkdir -p $(SIGNOFF_LOGS); \
	rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.status; \
	for level in $(SIGNOFF_LEVELS); do \
		echo "=== signoff-flow-$$level"; \
		if $(MAKE) $(SIGNOFF_MAKEFLAGS) signoff-flow-$$level; then \
			echo "--- signoff-flow-$$level: passed"; \
			passed=$$((passed + 1)); \
		else \
			echo "--- signoff-flow-$$level: FAILED"; \
			failed=$$((failed + 1)); \
		fi; \
		if [ $$level = base ]; then \
			$(MAKE) $(SIGNOFF_MAKEFLAGS) $(CELL_MODELS) > $(SIGNOFF_LOGS)/cell-models.log 2>&1; \
		fi; \
		eval level_steps=\"\$$steps_$$level\"; \
		for step in $$level_steps; do \
			{ $(MAKE) $(SIGNOFF_MAKEFLAGS) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
				echo $$? > $(SIGNOFF_LOGS)/$$step.status; } & \
		done; \
	done; \
	wait; \
	for level in $(SIGNOFF_LEVELS); do \
		eval level_steps=\"\$$steps_$$level\"; \
		for step in $$level_steps; do \
			echo "=== $$step"; \
			cat $(SIGNOFF_LOGS)/$$step.log; \
			if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
				echo "--- $$step: passed"; \
				passed=$$((passed + 1)); \
			else \
				echo "--- $$step: FAILED"; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The flow of each level, stage by stage, with the stages' reports
signoff-flow-base: synth floorplan place cts route finish
signoff-flow: signoff-flow-base

# Views of the final database as it stands
# The database is named by its absolute path, for which the flow has no rule, so that a flow that
# failed in the step before is not run a second time here.
signoff-views:
	$(MAKE) $(SIGNOFF_MAKEFLAGS) views VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE))

# The sign-off command over every check
# SIGNOFF OPEN exits with 0 while pending items fail, so the step passes on SIGNOFF PASS alone.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff-dmm:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/dmm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	tail -n 1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"
