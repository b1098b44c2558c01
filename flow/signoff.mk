# Carnallite-DMM sign-off: flow, views, the sign-off command and the own checks

SIGNOFF_OUT := build/signoff/dmm
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-views signoff-dmm
SIGNOFF_LOGS := build/signoff/steps
SIGNOFF_MAKEFLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff signoff-flow signoff-views signoff-dmm

# The flow comes first. The views, the sign-off command and the own checks only read its results,
# so they then run side by side, each with a log of its own, and are reported in a fixed order.
# Every step runs whatever failed before it, and the target fails if any one did.
# The own checks are taken from the prerequisites of own-checks. The gate models that three of
# them share are built before they start.
signoff:
	@checks=$$($(MAKE) $(SIGNOFF_MAKEFLAGS) -pq own-checks 2>/dev/null | sed -n 's/^own-checks: *//p'); \
	test -n "$$checks" || { echo "own-checks lists no check"; exit 1; }; \
	passed=0; \
	failed=0; \
	echo "=== signoff-flow"; \
	if $(MAKE) $(SIGNOFF_MAKEFLAGS) signoff-flow; then \
		echo "--- signoff-flow: passed"; \
		passed=$$((passed + 1)); \
	else \
		echo "--- signoff-flow: FAILED"; \
		failed=$$((failed + 1)); \
	fi; \
	mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) $(SIGNOFF_MAKEFLAGS) $(CELL_MODELS) > $(SIGNOFF_LOGS)/cell-models.log 2>&1; \
	for step in $(SIGNOFF_STEPS) $$checks; do \
		rm -f $(SIGNOFF_LOGS)/$$step.log $(SIGNOFF_LOGS)/$$step.status; \
		{ $(MAKE) $(SIGNOFF_MAKEFLAGS) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
			echo $$? > $(SIGNOFF_LOGS)/$$step.status; } & \
	done; \
	wait; \
	for step in $(SIGNOFF_STEPS) $$checks; do \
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
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The flow, stage by stage, with the stages' reports
signoff-flow: synth floorplan place cts route finish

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
