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

# The release that ships: its sign-off configuration, which names its RTL (the
# design file) and its layout, the targets that build that layout, and the
# variables that point the views and the own checks at it. Release 2.2 is the
# flow's own layout of rtl/. A release made as an ECO on a routed database sets
# all three to the ECO's, and CI and make signoff then judge it.
RELEASE_CONFIG := $(CONFIG_1500)
RELEASE_LAYOUT := route final
RELEASE_VARS :=

# CI: the function checks on the sources at the 1.41 GHz grade's period, and
# sign-off's bench on the shipped release's RTL with the ratio subset, beside the
# shipped layout built at full size, which sign-off's layout and timing checks
# then judge. What fails there must stand in signoff/pending. Thread counts are
# pinned (sign-off 4 and 3 jobs, the ratio runs 3, the flow 8 threads), so that
# results repeat and the three branches fill 15 cores.
.PHONY: ci-function ci-grade ci-layout
ci:
	$(MAKE) -j 3 ci-function ci-grade ci-layout

ci-function: test xcheck capture-check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4

ci-grade: design-1500-check
	signoff run $(RELEASE_CONFIG) --only lock,design,bench --out build/signoff/ci_release_bench -j 3
	$(MAKE) ratio-ci RATIO_JOBS=3
	$(MAKE) dispatch-test

# The constraint checks (unconstrained endpoints, unmatched constraints and the
# exceptions) run once, in the early run on the placed and stitched design,
# because the tree and the repairs add no register that the SDC names and the
# SDC names only ports and the scan flops. On the routed design they took more
# than half of the layout run's time.
ci-layout:
	$(MAKE) $(RELEASE_LAYOUT) THREADS=8
	$(MAKE) check-floorplan
	signoff run $(RELEASE_CONFIG) --early build/flow/3_place.def --out build/signoff/ci_early -j 6
	signoff run $(RELEASE_CONFIG) --only placement,macros,grid,corners,parasitics,slack,routing \
	    --out build/signoff/ci_layout -j 6
	$(MAKE) equiv

# whole sign-off: the layout to GDS from what is committed (content hashes rebuild
# every stage whose inputs changed), sign-off in both modes at SS, TT and FF, and
# the project's own checks on the routed design: scan shift, four-state reset of the
# RTL and of the netlist, clock trees, hold buffers, SLVT and utilization, spare
# cells, the hand-off views against the block and the pins against release 1.3's
# abstract. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff/full
OWN_BUILD := build/own_checks

# The own checks run beside sign-off, their output kept apart and shown after it.
OWN_CHECKS := scan-check xcheck xcheck-netlist check-clocks check-area check-spares check-views check-pins

signoff:
	$(MAKE) $(RELEASE_LAYOUT)
	$(MAKE) $(RELEASE_VARS) views
	@mkdir -p $(OWN_BUILD) && rm -f $(OWN_BUILD)/status $(OWN_BUILD)/log.txt
	{ $(MAKE) -k $(RELEASE_VARS) $(OWN_CHECKS) > $(OWN_BUILD)/log.txt 2>&1; echo $$? > $(OWN_BUILD)/status; } & \
	    signoff run $(RELEASE_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); whole=$$?; \
	    wait; cat $(OWN_BUILD)/log.txt; own=$$(cat $(OWN_BUILD)/status); \
	    echo "own checks exit $$own, sign-off exit $$whole"; test "$$own" = 0 -a $$whole -eq 0

# hand-off views against the routed block: abstract pins and obstructions, the
# timing models at SS and FF in a wrapper against flat timing, the pin order, and
# the constraint files against the period of the release's sign-off
VIEWS_CHECK_BUILD ?= $(VIEWS_BUILD)_check
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --views $(VIEWS_BUILD) --layout $(FLOW_BUILD) --config $(RELEASE_CONFIG)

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
