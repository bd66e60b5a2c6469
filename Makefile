# Athwart-BF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
PART_THREADS ?= 8
TOP_THREADS ?= 12
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci model-test cases cases-check bench mutants checks-selftest clean \
  layout handoff signoff project-checks final-checks scan-paths flat-timing netsim \
  project-selftests ci-sims power-breakdown power-breakdown-selftest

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

# CI routes nothing, so the top's early check reads the partition's views
# from its placed database
ci: model-test cases-check power-breakdown-selftest bench mutants
	$(MAKE) --no-print-directory bf_part-ci check-floorplan-selftest checks-selftest FLOW_THREADS=$(THREADS)
	$(MAKE) --no-print-directory ci-sims FLOW_THREADS=$(THREADS)
	$(MAKE) --no-print-directory athwart_bf-early-synth FLOW_THREADS=$(THREADS) ABSTRACT_SOURCE=3_4_place

# The simulations that need no routed layout, with their self-tests, and
# the scan-path proof on the placed partition
ci-sims: build/bf_part/3_4_place.odb clock-report-selftest
	tclsh scripts/netsim/scan_shift.tcl --chains $(CHAINS_CI) bf_part build/bf_part/3_4_place.odb
	tclsh scripts/netsim/scan_shift.tcl --selftest --chains $(CHAINS_CI) bf_part build/bf_part/3_4_place.odb
	tclsh scripts/netsim/four_state.tcl
	tclsh scripts/netsim/four_state.tcl --selftest
	tclsh scripts/netsim/latency.tcl
	tclsh scripts/netsim/latency.tcl --selftest
	LEVEL=bf_part CHECK_DATABASE=build/bf_part/3_4_place.odb openroad -exit -no_init scripts/check_scan_paths.tcl

# Both levels to GDS, the partition's views written from its routed
# database between them. Each level's thread count is pinned, since a run
# repeats exactly only at the same count.
.PHONY: layout part-layout top-layout
layout: top-layout

part-layout:
	$(MAKE) --no-print-directory build/bf_part/6_final.gds FLOW_THREADS=$(PART_THREADS)
	$(MAKE) --no-print-directory bf_part-abstract FLOW_THREADS=$(PART_THREADS)

top-layout: part-layout
	$(MAKE) --no-print-directory build/athwart_bf/6_final.gds FLOW_THREADS=$(TOP_THREADS)

# Hand-off views of both levels, with the chain definitions and test
# settings that the scan simulation and the tester read
HANDOFF = build/handoff
handoff: layout
	$(MAKE) --no-print-directory handoff-partition handoff-top handoff-chains FLOW_THREADS=$(THREADS)

.PHONY: handoff-partition
handoff-partition:
	rm -rf $(HANDOFF)/bf_part
	mkdir -p $(HANDOFF)/bf_part/constraints
	cp build/bf_part/6_final.gds build/bf_part/6_final.v build/bf_part/6_final.spef $(HANDOFF)/bf_part/
	cp build/bf_part/abstract/bf_part.lef build/bf_part/abstract/bf_part_*.lib $(HANDOFF)/bf_part/
	cp constraints/bf_part/*.sdc $(HANDOFF)/bf_part/constraints/

-include flow/handoff.mk
-include scripts/chains/chains.mk

# Sign-off of both levels, then the project's own checks and the power
# breakdown of both levels. Every step runs, and the target fails if any
# of them failed. The partition's sign-off runs beside the top's layout,
# and the top's beside the hand-off views;
# the top's waits for the partition's verdict, which its levels check
# reads, whatever that verdict is: a sign-off that fails leaves a mark in
# build/ and lets the next step run. The job counts keep the cores within
# 15: 12 top layout threads and 3 sign-off jobs, then 8 sign-off jobs and 4
# hand-off threads.
PART_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS ?= 8
HANDOFF_THREADS ?= 4
.PHONY: signoff signoff-part signoff-top handoff-views
signoff:
	rm -f build/signoff_failed_*
	status=0; \
	$(MAKE) --no-print-directory -j 3 -k signoff-part signoff-top handoff-views || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	for mark in build/signoff_failed_*; do \
	  if [ -e "$$mark" ]; then echo "signoff: $$mark"; status=1; fi; \
	done; \
	exit $$status

signoff-part: part-layout
	$(SIGNOFF) run signoff/bf_part.toml -j $(PART_SIGNOFF_JOBS) || touch build/signoff_failed_bf_part

signoff-top: top-layout signoff-part
	$(SIGNOFF) run signoff/athwart_bf.toml -j $(TOP_SIGNOFF_JOBS) || touch build/signoff_failed_athwart_bf

handoff-views: top-layout
	$(MAKE) --no-print-directory handoff-partition handoff-top handoff-chains FLOW_THREADS=$(HANDOFF_THREADS)

project-checks: final-checks scan-paths scan-enable flat-timing netsim clock-report project-selftests

FINAL = CHECK_DATABASE=build/athwart_bf/6_final.odb CHECK_PARTITION_DATABASE=build/bf_part/6_final.odb

# Layout targets that sign-off does not measure, on both final databases
final-checks:
	LEVEL=bf_part CHECK_DATABASE=build/bf_part/6_final.odb openroad -exit -no_init scripts/check_final.tcl
	LEVEL=athwart_bf CHECK_DATABASE=build/athwart_bf/6_final.odb openroad -exit -no_init scripts/check_final.tcl
	LEVEL=bf_part CHECK_DATABASE=build/bf_part/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl
	LEVEL=athwart_bf CHECK_DATABASE=build/athwart_bf/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Scan paths behind the false path into the partitions' scan inputs and
# the chain ports' multicycle path, proved on the layouts
scan-paths:
	LEVEL=bf_part CHECK_DATABASE=build/bf_part/6_final.odb openroad -exit -no_init scripts/check_scan_paths.tcl
	LEVEL=athwart_bf CHECK_DATABASE=build/athwart_bf/6_final.odb openroad -exit -no_init scripts/check_scan_paths.tcl

# Both levels timed as one netlist, every mode at both corners
flat-timing:
	scripts/flat_timing.sh

# scan_en timed in the top's shift mode into every load, setup at the slow
# corner and hold at the fast one
SCAN_ENABLE = sta -no_init -exit scripts/check_scan_enable.tcl
.PHONY: scan-enable scan-enable-selftest
scan-enable:
	mkdir -p build/scan_enable
	status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner $(SCAN_ENABLE) > build/scan_enable/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) scan_en' build/scan_enable/$$corner.log || { echo "FAIL scan_en $$corner: no result"; status=1; }; \
	done; \
	exit $$status

# The check must fail with scan_en held by case analysis
scan-enable-selftest:
	mkdir -p build/scan_enable
	echo 'set_case_analysis 1 [get_ports scan_en]' > build/scan_enable/held.sdc
	if CORNER=slow SCAN_ENABLE_SDC=build/scan_enable/held.sdc $(SCAN_ENABLE) > build/scan_enable/selftest.log 2>&1; then \
	  echo "scan_en check passed with scan_en held"; exit 1; fi
	grep 'have no timed path from scan_en' build/scan_enable/selftest.log
	@echo "scan_en check self-test passed"

# Scan shift on the stitched and the final netlists, four-state reset on
# the RTL, MBIST through the TAP and the partition latency
netsim:
	tclsh scripts/netsim/scan_shift.tcl --chains $(CHAINS_PART) bf_part build/bf_part/3_2_chains.odb
	tclsh scripts/netsim/scan_shift.tcl --chains $(CHAINS_PART) bf_part build/bf_part/6_final.v
	tclsh scripts/netsim/scan_shift.tcl --chains $(CHAINS_TOP) athwart_bf build/athwart_bf/3_2_chains.odb build/bf_part/3_2_chains.odb
	tclsh scripts/netsim/scan_shift.tcl --chains $(CHAINS_TOP) athwart_bf build/athwart_bf/6_final.v build/bf_part/6_final.v
	tclsh scripts/netsim/four_state.tcl
	tclsh scripts/netsim/mbist_netlist.tcl build/athwart_bf/6_final.v build/bf_part/6_final.v
	tclsh scripts/netsim/latency.tcl
	tclsh scripts/netsim/latency.tcl build/bf_part/6_final.v

# Clock networks of both final layouts at each corner: cells by master,
# insertion delay, skew and register clock pin slew
CLOCK_REPORT = openroad -exit -no_init scripts/clock_report.tcl
.PHONY: clock-report clock-report-selftest
clock-report:
	mkdir -p build/clock_report
	for level in bf_part athwart_bf; do \
	  for corner in slow fast typ; do \
	    LEVEL=$$level CORNER=$$corner CLOCK_DATABASE=build/$$level/6_final.odb CLOCK_SPEF=build/$$level/6_final.spef \
	      $(CLOCK_REPORT) > build/clock_report/$${level}_$$corner.log 2>&1 || { tail -n 5 build/clock_report/$${level}_$$corner.log; exit 1; }; \
	    grep -v '^\[' build/clock_report/$${level}_$$corner.log | grep -v '^OpenROAD\|^Features\|license'; \
	  done; \
	done

# The report must pass on the placed partition and fail without its
# database or with a corner that it does not know
clock-report-selftest: build/bf_part/3_4_place.odb
	LEVEL=bf_part CORNER=typ CLOCK_DATABASE=$< $(CLOCK_REPORT) | grep '^PASS clock report'
	if LEVEL=bf_part CORNER=typ CLOCK_DATABASE=build/bf_part/missing.odb $(CLOCK_REPORT); then \
	  echo "clock report passed without a database"; exit 1; fi
	if LEVEL=bf_part CORNER=hot CLOCK_DATABASE=$< $(CLOCK_REPORT); then \
	  echo "clock report passed an unknown corner"; exit 1; fi
	@echo "clock report self-test passed"

# Power of each level by role and by unit, from its sign-off's power
# table, written to build/power/. Both levels run, and either failing
# fails the target.
power-breakdown:
	mkdir -p build/power
	status=0; \
	for level in bf_part athwart_bf; do \
	  $(PYTHON) scripts/power_breakdown.py $$level --output build/power/$$level.rst || status=1; \
	done; \
	exit $$status

power-breakdown-selftest:
	$(PYTHON) scripts/power_breakdown.py --selftest

# Each project check must fail on a broken copy of its input
project-selftests: power-breakdown-selftest scan-enable-selftest
	$(FINAL) tclsh scripts/check_final_selftest.tcl
	$(FINAL) tclsh scripts/check_scan_paths_selftest.tcl
	tclsh scripts/abstract_antenna_selftest.tcl build/bf_part/6_final.odb build/bf_part/selftest/abstract_antenna
	tclsh scripts/flat_timing_selftest.tcl
	tclsh scripts/netsim/scan_shift.tcl --selftest bf_part build/bf_part/6_final.v
	tclsh scripts/netsim/four_state.tcl --selftest
	tclsh scripts/netsim/mbist_netlist.tcl --selftest build/athwart_bf/6_final.v build/bf_part/6_final.v
	tclsh scripts/netsim/latency.tcl --selftest

clean:
	rm -rf build/*
