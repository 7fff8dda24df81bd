# Image fusion engine

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ife.toml

.PHONY: all test model model-check function early signoff formal clean

all: signoff

# reference model and test cases
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/test_model.py

# regenerate the cases and compare them with the committed ones
model-check: model
	git diff --exit-code --stat -- tests/cases

# function checks on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# checks of every landing
test: model-check function formal ci-flow early floorplan-check

-include flow/flow.mk
-include formal/Makefile
-include scripts/checks.mk
