# Athwart-BF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci model-test cases cases-check bench mutants checks-selftest clean

all: ci

# reference model and its tests
model-test:
	$(PYTHON) -m pytest -q model/tests

# regenerate the test cases and check them against the committed files
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q build/cases tests/cases

# testbench on RTL for both levels
bench:
	$(SIGNOFF) run signoff/bf_part.toml --only lock,design,bench,coverage --out build/signoff/bf_part.bench -j $(THREADS)
	$(SIGNOFF) run signoff/athwart_bf.toml --only lock,design,bench,coverage --out build/signoff/athwart_bf.bench -j $(THREADS)

mutants:
	$(SIGNOFF) run signoff/athwart_bf.toml --only mutants --out build/signoff/athwart_bf.mutants -j $(THREADS)

-include flow/flow.mk

# the CI placement checks must fail on broken copies
checks-selftest: build/bf_part/3_4_place.odb
	CHECK_DATABASE=build/bf_part/3_4_place.odb tclsh scripts/checks_selftest.tcl

ci: model-test cases-check bench mutants
	$(MAKE) --no-print-directory bf_part-ci check-floorplan-selftest checks-selftest FLOW_THREADS=$(THREADS)
	$(MAKE) --no-print-directory athwart_bf-early-synth FLOW_THREADS=$(THREADS)

clean:
	rm -rf build/*
