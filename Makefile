# Image fusion engine

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ife.toml

.PHONY: all test model model-check function xcheck-netlist signoff

all: test

# Reference model and test cases
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/test_model.py

# Regenerate the cases and compare them with the committed ones
model-check: model
	git diff --exit-code --stat -- tests/cases

# Function checks on the RTL, coverage and mutants included
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Four-state simulation on the synthesized netlist
xcheck-netlist: flow-synth
	$(MAKE) xcheck XCHECK_NETLIST=$(FLOW_BUILD)/synth.v

# Checks of every landing
test: model-check function formal ci-flow xcheck-netlist stepping-ci

# Rebuild to GDS and run the full sign-off, outside CI
# The four levels run one after another, so that no two sign-offs are at DRC and LVS together, and every level runs
# even when an earlier one fails a check. The run's time and peak memory go to build/signoff/run.txt.
signoff:
	scripts/measure build/signoff/run.txt $(MAKE) signoff-levels

.PHONY: signoff-levels
signoff-levels:
	failed=""; \
	$(MAKE) signoff-flow || failed="$$failed rev-A"; \
	$(MAKE) signoff-revb || failed="$$failed rev-B"; \
	$(MAKE) signoff-a1 || failed="$$failed rev-A1"; \
	$(MAKE) signoff-b1 || failed="$$failed rev-B1"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

include flow/flow.mk
include formal/Makefile
include scripts/checks.mk
include eco/eco.mk
include eco/stepping.mk
include flow/handoff.mk
include flow/release.mk
include flow/model_compare.mk
include eco/route_patch.mk
include eco/patch.mk
