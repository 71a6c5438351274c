SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
CONFIG := signoff/fold_engine.toml
CONFIG_1500 := signoff/fold_engine_1500.toml

-include tools/tools.mk
-include flow/flow.mk
-include flow/equiv.mk
-include model/murphi/model.mk
-include scripts/checks.mk
-include tests/formal/formal.mk
-include eco/eco.mk
-include tests/capture/capture.mk
-include tests/ratio/ratio.mk
-include tests/control/control.mk

.PHONY: help test model-test unit-test bench bench-mutants early check-floorplan ci signoff check-views check-views-selftest

help:
	@echo "make test        model tests and unit tests"
	@echo "make bench       sign-off's lock, design and bench checks at both grades' periods"
	@echo "make model       the Murphi models (not in CI)"
	@echo "make formal      the proofs behind the equivalent mutants (not in CI)"
	@echo "make place       synthesis, floorplan and placement at full size"
	@echo "make early       sign-off's early checks on the placed design"
	@echo "make signoff     the layout from what is committed, the whole sign-off and the own checks"
	@echo "make views       hand-off views of the routed block, in build/views"
	@echo "make check-views the views against the routed block"
	@echo "make path-classes the path classes of the placed layout (path-classes-routed: routed)"
	@echo "make grade-base  the layout on release 1.3's floorplan, with its path classes"
	@echo "make ratio       the bench at six core_clk periods and several clock phases"
	@echo "make ci          everything that CI runs"

# The 1.5 GHz grade's design is design.json with core_clk at 667 ps, written by
# a script and committed, since sign-off hands the bench the design's period.
.PHONY: design-1500 design-1500-check
design-1500:
	$(PYTHON) scripts/grade_design.py

design-1500-check:
	$(PYTHON) scripts/grade_design.py --check

# The grade on release 1.3's floorplan through routing with its path classes,
# the fallback that the lane floorplan is measured against
.PHONY: grade-base
grade-base:
	$(MAKE) LANE_REGIONS=0 FLOW_BUILD=build/grade_base THREADS=6 route path-classes path-classes-routed

# model and unit tests
model-test:
	$(PYTHON) -m pytest -q model

unit-test:
	@mkdir -p build/lane
	verilator --binary --timing --assert -j 3 --top-module lane_tb --timescale 1ns/1ps \
	    --Mdir build/lane/obj -o lane_tb -f tests/lane/files.f > build/lane.build.log 2>&1
	build/lane/obj/lane_tb
	sh tests/ingress/run.sh 1
	sh tests/control/run.sh

test: model-test unit-test

# the unit tests' own faults: the lane test on copies of the lane with one fault
# each, and the ingress tests on their bad copies of the RTL (not in CI)
.PHONY: lane-faults ingress-selftest
lane-faults:
	sh tests/lane/faults.sh

ingress-selftest:
	sh tests/ingress/selftest.sh

# sign-off checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench
	signoff run $(CONFIG_1500) --only lock,design,bench --out build/signoff/bench_1500

bench-mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# CI: the function checks on the sources at the 1.41 GHz grade's period, and at
# the 1.5 GHz grade's with the ratio subset, run beside the flow at full size
# through routing at the 1.5 GHz grade, which sign-off's layout and timing checks
# then judge, followed by release 2.1's metal-only ECO on that database with
# sign-off's frozen, equiv and routing checks (the routing check runs on the ECO's
# layout alone, which holds release 2.0's wires with the change); what fails there
# must stand in signoff/pending. Thread counts are
# pinned (sign-off 4 and 3 jobs, the ratio runs 3, the flow 8 threads), so that
# results repeat and the three branches fill 15 cores.
.PHONY: ci-function ci-grade ci-layout
ci:
	$(MAKE) -j 3 ci-function ci-grade ci-layout

ci-function: test xcheck capture-check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4

ci-grade: design-1500-check
	signoff run $(CONFIG_1500) --only lock,design,bench --out build/signoff/ci_function_1500 -j 3
	$(MAKE) ratio-ci RATIO_JOBS=3
	$(MAKE) dispatch-test dispatch-test-base eco-lane-test

# The constraint checks (unconstrained endpoints, unmatched constraints and the
# exceptions) run once, in the early run on the placed and stitched design,
# because the tree and the repairs add no register that the SDC names and the
# SDC names only ports and the scan flops. On the routed design they took more
# than half of the layout run's time.
ci-layout:
	$(MAKE) route THREADS=8
	$(MAKE) check-floorplan
	signoff run $(CONFIG_1500) --early build/flow/3_place.def --out build/signoff/ci_early -j 6
	signoff run $(CONFIG_1500) --only placement,macros,grid,corners,parasitics,slack --out build/signoff/ci_layout -j 6
	$(MAKE) equiv
	$(MAKE) eco-synth $(ECO_FLOW_BUILD)/final.def THREADS=8
	$(MAKE) eco-frozen-check eco-frozen-check-selftest
	signoff run $(ECO_CONFIG) --only frozen,equiv,routing --out build/signoff/ci_eco -j 6

# whole sign-off: the layout to GDS from what is committed (content hashes rebuild
# every stage whose inputs changed), sign-off in both modes at SS, TT and FF, and
# the project's own checks on the routed design: scan shift, four-state reset of the
# RTL and of the netlist, clock trees, hold buffers, SLVT and utilization, spare
# cells, the hand-off views against the block and the pins against release 1.3's
# abstract. Release 2.1 is release 2.0's routed database with the lane choice
# changed by the metal-only ECO; RELEASE=2.0 signs off release 2.0's own layout
# and configuration from the same build.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
RELEASE ?= 2.1

# The own checks run beside sign-off, their output kept apart and shown after it.
OWN_CHECKS := scan-check xcheck xcheck-netlist check-clocks check-area check-spares check-views check-pins

ifeq ($(RELEASE),2.0)
SIGNOFF_CONFIG := $(CONFIG_1500)
SIGNOFF_OUT := build/signoff/full
SIGNOFF_LAYOUT := final
SIGNOFF_VARS :=
OWN_BUILD := build/own_checks
else
SIGNOFF_CONFIG := $(ECO_CONFIG)
SIGNOFF_OUT := build/signoff/$(ECO_NAME)_full
SIGNOFF_LAYOUT := eco-synth eco eco-frozen-check-selftest
SIGNOFF_VARS := $(ECO_LAYOUT_VARS)
OWN_BUILD := $(ECO_BUILD)/own_checks
endif

signoff:
	$(MAKE) $(SIGNOFF_LAYOUT)
	$(MAKE) $(SIGNOFF_VARS) views
	@mkdir -p $(OWN_BUILD) && rm -f $(OWN_BUILD)/status $(OWN_BUILD)/log.txt
	{ $(MAKE) -k $(SIGNOFF_VARS) $(OWN_CHECKS) > $(OWN_BUILD)/log.txt 2>&1; echo $$? > $(OWN_BUILD)/status; } & \
	    signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); whole=$$?; \
	    wait; cat $(OWN_BUILD)/log.txt; own=$$(cat $(OWN_BUILD)/status); \
	    echo "own checks exit $$own, sign-off exit $$whole"; test "$$own" = 0 -a $$whole -eq 0

# hand-off views against the routed block: abstract pins and obstructions, the
# timing models at SS and FF in a wrapper against flat timing, and the pin order
VIEWS_CHECK_BUILD ?= $(VIEWS_BUILD)_check
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --views $(VIEWS_BUILD) --layout $(FLOW_BUILD) --config $(SIGNOFF_CONFIG)

check-views: views
	$(CHECK_VIEWS) --build $(VIEWS_CHECK_BUILD)

# the check must fail on one moved pin in each of its first three parts, and there
# alone, and on a plain copy of the functional constraints in its fourth alone
check-views-selftest: views
	@mkdir -p $(VIEWS_CHECK_BUILD)/selftest
	$(CHECK_VIEWS) --build $(VIEWS_CHECK_BUILD) --break-pin 'program_data[7]' > $(VIEWS_CHECK_BUILD)/selftest/report.txt; \
	    status=$$?; cat $(VIEWS_CHECK_BUILD)/selftest/report.txt; \
	    test $$status -eq 1 \
	    && for part in a b c; do grep -q "^FAIL: ($$part) .*program_data\[7\]" $(VIEWS_CHECK_BUILD)/selftest/report.txt || exit 1; done \
	    && test $$(grep -c '^FAIL: ' $(VIEWS_CHECK_BUILD)/selftest/report.txt) -eq $$(grep -c '^FAIL: .*program_data\[7\]' $(VIEWS_CHECK_BUILD)/selftest/report.txt) \
	    && echo "PASS: the views check fails on the moved pin alone"
	$(CHECK_VIEWS) --build $(VIEWS_CHECK_BUILD) --plain-sdc > $(VIEWS_CHECK_BUILD)/selftest/plain_sdc.txt; \
	    status=$$?; cat $(VIEWS_CHECK_BUILD)/selftest/plain_sdc.txt; \
	    test $$status -eq 1 \
	    && grep -q '^FAIL: (d) constraints.func.sdc: core_clk at ' $(VIEWS_CHECK_BUILD)/selftest/plain_sdc.txt \
	    && test $$(grep -c '^FAIL: ' $(VIEWS_CHECK_BUILD)/selftest/plain_sdc.txt) -eq $$(grep -c '^FAIL: (d) constraints.func.sdc: ' $(VIEWS_CHECK_BUILD)/selftest/plain_sdc.txt) \
	    && echo "PASS: the views check fails on a plain copy of the functional constraints alone"
