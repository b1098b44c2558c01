# Carnallite-DMM sign-off: flow, views, the sign-off command and the own checks

SIGNOFF_OUT := build/signoff/$(DMM_LEVEL)
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/steps
SIGNOFF_MAKEFLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Levels in build order, each with a flow target signoff-flow-LEVEL and its steps SIGNOFF_STEPS_LEVEL.
# eco/meco.mk and eco/eco.mk add theirs. The base's steps also take the own checks.
SIGNOFF_LEVELS := base
SIGNOFF_STEPS_base := signoff-views signoff-dmm

.PHONY: signoff signoff-flow signoff-flow-base signoff-views signoff-dmm signoff-schedule-selftest

# Flow of each level: GB, threads and minutes
# From release 1.3's build: the largest peak that a stage's log gives (the detailed route, and the
# I/O ECO's route for dmm_eco) plus 10%, the pinned thread count and the flow's time. dmm_meco's
# stages take ROUTE_CORES, which is 12 at the level dmm. The four hold sessions that a hold stage
# runs side by side print no peak, and are taken to stay below the route. A level added to
# SIGNOFF_LEVELS sets its own.
SIGNOFF_FLOW_NEEDS_base := 14.4 12 97
SIGNOFF_FLOW_NEEDS_950 := 13.9 8 134
SIGNOFF_FLOW_NEEDS_meco := 6.1 12 20
SIGNOFF_FLOW_NEEDS_eco := 14.7 7 98

# The levels' flows run in their order, but a level in SIGNOFF_BESIDE starts its flow in the
# background and the flows after it run beside it: dmm_950 is built beside dmm_meco and dmm_eco.
# Each level's views, sign-off command and own checks start once its own flow has ended, as long as
# the memory and threads declared for the running flows and steps, with the step's own from
# flow/signoff_steps.txt, stay within SIGNOFF_MEMORY GB and SIGNOFF_THREADS threads
# (flow/signoff_schedule.sh). Each flow and step has a log of its own, and all are reported in a
# fixed order once all have ended. A step runs whatever failed before it, and the target fails if
# any one did. The base's steps also take the own checks, which are taken from the prerequisites
# of own-checks. The gate models that several of them share are built before the flows start.
SIGNOFF_BESIDE ?=
# The table's sign-off runs were measured at 4 jobs
SIGNOFF_STEP_JOBS ?= 4
SIGNOFF_MEMORY ?= 40
SIGNOFF_THREADS ?= 15
SIGNOFF_TABLE := flow/signoff_steps.txt

# One line a level: name, chain or beside, its flow's needs and its steps
SIGNOFF_PLAN = \
	checks=$$($(MAKE) $(SIGNOFF_MAKEFLAGS) -pq own-checks 2>/dev/null | sed -n 's/^own-checks: *//p'); \
	test -n "$$checks" || { echo "own-checks lists no check"; exit 1; }; \
	{ $(foreach level,$(SIGNOFF_LEVELS),echo "$(level) $(if $(filter $(level),$(SIGNOFF_BESIDE)),beside,chain) \
		$(or $(SIGNOFF_FLOW_NEEDS_$(level)),$(error level $(level) sets no SIGNOFF_FLOW_NEEDS_$(level) (GB, threads and minutes of its flow))) \
		$(SIGNOFF_STEPS_$(level))$(if $(filter base,$(level)), $$checks)";) } > $(1)

SIGNOFF_SCHEDULE = bash flow/signoff_schedule.sh --table $(SIGNOFF_TABLE) --memory $(SIGNOFF_MEMORY) \
	--threads $(SIGNOFF_THREADS) --flow "$(MAKE) $(SIGNOFF_MAKEFLAGS)" \
	--step "$(MAKE) $(SIGNOFF_MAKEFLAGS) SIGNOFF_JOBS=$(SIGNOFF_STEP_JOBS)"

signoff:
	@mkdir -p $(SIGNOFF_LOGS); \
	rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.status; \
	$(call SIGNOFF_PLAN,$(SIGNOFF_LOGS)/plan.txt); \
	$(MAKE) $(SIGNOFF_MAKEFLAGS) $(CELL_MODELS) > $(SIGNOFF_LOGS)/cell-models.log 2>&1; \
	$(SIGNOFF_SCHEDULE) --logs $(SIGNOFF_LOGS) $(SIGNOFF_LOGS)/plan.txt

# Timeline of make signoff from the declared minutes, one second for 50 minutes
SCHEDULE_DRY_RUN ?= build/signoff/schedule
SCHEDULE_CHECK = $(PYTHON) flow/signoff_schedule_check.py --table $(SIGNOFF_TABLE) --memory $(SIGNOFF_MEMORY) \
	--threads $(SIGNOFF_THREADS)

.PHONY: signoff-schedule-dry-run
signoff-schedule-dry-run:
	@rm -rf $(SCHEDULE_DRY_RUN) && mkdir -p $(SCHEDULE_DRY_RUN)
	@$(call SIGNOFF_PLAN,$(SCHEDULE_DRY_RUN)/plan.txt)
	@$(SIGNOFF_SCHEDULE) --logs $(SCHEDULE_DRY_RUN) --dry-run 0.02 $(SCHEDULE_DRY_RUN)/plan.txt > $(SCHEDULE_DRY_RUN).log
	$(SCHEDULE_CHECK) --scale 0.02 --report $(SCHEDULE_DRY_RUN).log $(SCHEDULE_DRY_RUN)/plan.txt $(SCHEDULE_DRY_RUN)/schedule.log

# The scheduler on stand-in jobs
# Each case runs the scheduler on the real plan and table, with every flow and step replaced by a
# sleep of its declared minutes, and checks the trace that the jobs write. A case of a bad input
# passes only when the scheduler or the check fails on it with the expected message.
SCHEDULE_SELFTEST ?= build/checks/selftest/signoff-schedule
own-checks: signoff-schedule-selftest

signoff-schedule-selftest:
	@rm -rf $(SCHEDULE_SELFTEST) && mkdir -p $(SCHEDULE_SELFTEST)
	@$(call SIGNOFF_PLAN,$(SCHEDULE_SELFTEST)/plan.txt)
	@work=$(SCHEDULE_SELFTEST); \
	awk '$$1 == "signoff-dmm*" { $$2 = $(SIGNOFF_MEMORY) + 1 } 1' $(SIGNOFF_TABLE) > $$work/large.txt; \
	sed 's/^fits() {$$/fits() { true; }\nunbounded() {/' flow/signoff_schedule.sh > $$work/unbounded.sh; \
	sed '1s/$$/ unlisted-step/' $$work/plan.txt > $$work/unlisted.txt; \
	awk '$$1 == "signoff-dmm*" && $$2 > $(SIGNOFF_MEMORY) { found = 1 } END { exit !found }' $$work/large.txt \
		&& grep -q "^fits() { true; }$$" $$work/unbounded.sh && grep -q " unlisted-step$$" $$work/unlisted.txt \
		|| { echo "FAIL selftest signoff-schedule: could not build the bad inputs"; exit 1; }
	@work=$(SCHEDULE_SELFTEST); \
	passed=0; \
	failed=0; \
	last=$$(awk 'NF { name = $$NF } END { print name }' $$work/plan.txt); \
	schedule() { \
		local case=$$1 script=$$2 table=$$3 plan=$$4; \
		shift 4; \
		timeout 60 bash $$script --table $$table --memory $(SIGNOFF_MEMORY) --threads $(SIGNOFF_THREADS) \
			--flow true --step true --logs $$work/$$case "$$@" $$plan > $$work/$$case.log 2>&1; \
	}; \
	check() { \
		$(SCHEDULE_CHECK) --slack 0.3 --report $$work/$$1.log $$work/plan.txt $$work/$$1/schedule.log > $$work/$$1.check 2>&1; \
	}; \
	result() { \
		if [ $$1 = 0 ]; then echo "PASS selftest signoff-schedule $$2"; passed=$$((passed + 1)); \
		else echo "FAIL selftest signoff-schedule $$2, see $$work/$$3"; failed=$$((failed + 1)); fi; \
	}; \
	schedule plan flow/signoff_schedule.sh $(SIGNOFF_TABLE) $$work/plan.txt --dry-run 0.02 && check plan; \
	result $$? "plan: every flow and step in order and within the budget" plan.check; \
	! schedule failed flow/signoff_schedule.sh $(SIGNOFF_TABLE) $$work/plan.txt --dry-run 0.005 --fail $$last \
		&& check failed && grep -q "^--- $$last: FAILED$$" $$work/failed.log; \
	result $$? "failed: a failed $$last is reported and fails the run" failed.log; \
	schedule large flow/signoff_schedule.sh $$work/large.txt $$work/plan.txt --dry-run 0.005; \
	[ $$? = 2 ] && grep -q "^signoff schedule: signoff-dmm declares .* so it would never start$$" $$work/large.log \
		&& ! grep -qs start $$work/large/schedule.log; \
	result $$? "large: a step over the budget fails before anything starts" large.log; \
	schedule unlisted flow/signoff_schedule.sh $(SIGNOFF_TABLE) $$work/unlisted.txt --dry-run 0.005; \
	[ $$? = 2 ] && grep -q "declares nothing for unlisted-step$$" $$work/unlisted.log; \
	result $$? "unlisted: a step with no declared needs fails before anything starts" unlisted.log; \
	schedule unbounded $$work/unbounded.sh $(SIGNOFF_TABLE) $$work/plan.txt --dry-run 0.005; \
	! check unbounded && grep -q "^FAIL signoff schedule: .* declared at once when .*, over the budget" $$work/unbounded.check; \
	result $$? "unbounded: the check fails on a scheduler with its bound removed" unbounded.check; \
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
