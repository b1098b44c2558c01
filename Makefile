# Carnallite-DMM build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: all test cases model bench function

all: views

# Test cases from the reference model
cases:
	$(PYTHON) model/cases.py

# Protocol and pipeline models (outside CI)
model:
	bash model/murphi/run.sh

# Fast function checks
bench:
	signoff run signoff/dmm.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/dmm.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Continuous integration
test:
	bash .ci/run

include flow/flow.mk
include flow/views.mk
include flow/pictures.mk
include flow/signoff.mk
include scripts/checks.mk
include eco/meco.mk
include eco/lp_source.mk
include eco/eco.mk
include eco/lp.mk
include flow/dmm_950.mk
