# Carnallite-DMM sign-off: flow, views, the sign-off command and the own checks

SIGNOFF_OUT := build/signoff/$(DMM_LEVEL)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/steps
SIGNOFF_MAKEFLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Levels in build order, each with a flow target signoff-flow-LEVEL and its steps SIGNOFF_STEPS_LEVEL.
# eco/meco.mk and eco/eco.mk add theirs. The base's steps also take the own checks.
SIGNOFF_LEVELS := base
SIGNOFF_STEPS_base := signoff-views signoff-dmm

.PHONY: signoff signoff-flow signoff-flow-base signoff-views signoff-dmm

# The levels' flows run in turn, but a level in SIGNOFF_BESIDE starts its flow in the background
# and the flows after it run beside it: dmm_950 is built beside dmm_meco and dmm_eco, whose
# stages are pinned to 7 threads where dmm_950's take 8. Once every flow has ended, each
# level's views, sign-off command and own checks start together, at SIGNOFF_JOBS each: they only
# read the flows' results. Each flow and step has a log of its own, and all are reported in a
# fixed order once all have ended. A step runs whatever failed before it, and the target fails if
# any one did. The base's steps also take the own checks, which are taken from the prerequisites
# of own-checks. The gate models that several of them share are built before the steps start.
SIGNOFF_BESIDE ?=
SIGNOFF_STEP_JOBS ?= 4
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
		if echo " $(SIGNOFF_BESIDE) " | grep -q " $$level "; then \
			echo "=== signoff-flow-$$level started beside the next levels"; \
			{ $(MAKE) $(SIGNOFF_MAKEFLAGS) signoff-flow-$$level > $(SIGNOFF_LOGS)/signoff-flow-$$level.log 2>&1; \
				echo $$? > $(SIGNOFF_LOGS)/signoff-flow-$$level.status; } & \
		else \
			$(MAKE) $(SIGNOFF_MAKEFLAGS) signoff-flow-$$level 2>&1 | tee $(SIGNOFF_LOGS)/signoff-flow-$$level.log; \
			echo $${PIPESTATUS[0]} > $(SIGNOFF_LOGS)/signoff-flow-$$level.status; \
		fi; \
	done; \
	wait; \
	$(MAKE) $(SIGNOFF_MAKEFLAGS) $(CELL_MODELS) > $(SIGNOFF_LOGS)/cell-models.log 2>&1; \
	for level in $(SIGNOFF_LEVELS); do \
		eval level_steps=\"\$$steps_$$level\"; \
		for step in $$level_steps; do \
			{ $(MAKE) $(SIGNOFF_MAKEFLAGS) SIGNOFF_JOBS=$(SIGNOFF_STEP_JOBS) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
				echo $$? > $(SIGNOFF_LOGS)/$$step.status; } & \
		done; \
	done; \
	wait; \
	for level in $(SIGNOFF_LEVELS); do \
		eval level_steps=\"signoff-flow-$$level \$$steps_$$level\"; \
		for step in $$level_steps; do \
			echo "=== $$step"; \
			if echo " $(SIGNOFF_BESIDE) " | grep -q " $$level " || [ $$step != signoff-flow-$$level ]; then \
				cat $(SIGNOFF_LOGS)/$$step.log; \
			fi; \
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
	signoff run signoff/$(DMM_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	tail -n 1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"
