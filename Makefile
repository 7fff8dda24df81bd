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

# Rev B's constraints held to its limits on the synthesized netlist
.PHONY: revb-early
revb-early: flow-synth
	$(SIGNOFF) run signoff/ife_revb.toml --early $(FLOW_BUILD)/synth.v

# Checks of every landing
test: model-check function formal ci-flow xcheck-netlist revb-early spef-opens-test antenna-strict-test levels3 \
	levels3-mutant

# Rebuild to GDS and run the full sign-off, outside CI
# The two levels run one after the other, so that no two sign-offs are at DRC and LVS together, and rev B runs
# even when rev A fails a check. The run's time and peak memory go to build/signoff/run.txt.
signoff:
	scripts/measure build/signoff/run.txt $(MAKE) signoff-levels

.PHONY: signoff-levels
signoff-levels:
	failed=""; \
	$(MAKE) signoff-flow || failed="$$failed rev-A"; \
	$(MAKE) signoff-revb || failed="$$failed rev-B"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

include flow/flow.mk
include formal/Makefile
include scripts/checks.mk
include eco/eco.mk
include flow/handoff.mk
include flow/release.mk
include flow/model_compare.mk
