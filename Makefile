SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
CONFIG := signoff/fold_engine.toml

-include tools/tools.mk
-include flow/flow.mk
-include flow/equiv.mk
-include model/murphi/model.mk
-include scripts/checks.mk
-include tests/formal/formal.mk
-include eco/eco.mk
-include tests/capture/capture.mk

.PHONY: help test model-test unit-test bench bench-mutants early check-floorplan ci signoff check-views check-views-selftest

help:
	@echo "make test        model tests and unit tests"
	@echo "make bench       sign-off's lock, design and bench checks"
	@echo "make model       the Murphi models (not in CI)"
	@echo "make formal      the proofs behind the equivalent mutants (not in CI)"
	@echo "make place       synthesis, floorplan and placement at full size"
	@echo "make early       sign-off's early checks on the placed design"
	@echo "make signoff     the layout from what is committed, the whole sign-off and the own checks"
	@echo "make views       hand-off views of the routed block, in build/views"
	@echo "make check-views the views against the routed block"
	@echo "make ci          everything that CI runs"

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

# sign-off checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

bench-mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# CI: the function checks on the sources run beside the flow at full size
# through routing and the ECO, which sign-off's layout and timing checks then
# judge on the ECO's layout; what fails there must stand in signoff/pending.
# Thread counts are pinned (sign-off 6 jobs, the flow 8 threads), so that
# results repeat.
.PHONY: ci-function ci-layout
ci:
	$(MAKE) eco-src
	$(MAKE) -j 2 -o $(ECO_SRC)/applied ci-function ci-layout

ci-function: test xcheck eco-test capture-check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/ci_eco_function -j 6

# The constraint checks (unconstrained endpoints, unmatched constraints and the
# exceptions) run once, in the early run on the placed and stitched design,
# because the tree, the repairs and the ECO add no register that the SDC names
# and the SDC names only ports and the scan flops. On the routed design they
# took more than half of the layout run's time.
ci-layout:
	$(MAKE) route THREADS=8
	$(MAKE) check-floorplan
	signoff run $(CONFIG) --early build/flow/3_place.def --out build/signoff/ci_early -j 6
	$(MAKE) eco THREADS=8
	signoff run $(ECO_CONFIG) --only placement,macros,grid,routing,corners,parasitics,slack --out build/signoff/ci_layout -j 6
	$(MAKE) eco-equiv

# whole sign-off: the layout to GDS from what is committed (content hashes rebuild
# every stage whose inputs changed), sign-off in both modes at SS, TT and FF, and the
# project's own checks on the routed design: scan shift, four-state reset of the RTL
# and of the netlist, clock trees, hold buffers, SLVT and utilization, and the
# hand-off views against the block. Release 1.3 is release 1.2's routed database
# with the fold spacing added by the ECO, and RELEASE=1.2 signs off release 1.2's
# own layout and configuration from the same build.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
RELEASE ?= 1.3
ifeq ($(RELEASE),1.2)
SIGNOFF_CONFIG := $(CONFIG)
SIGNOFF_OUT := build/signoff/full
SIGNOFF_LAYOUT := final
SIGNOFF_VARS :=
else
SIGNOFF_CONFIG := $(ECO_CONFIG)
SIGNOFF_OUT := build/signoff/eco1_full
SIGNOFF_LAYOUT := eco
SIGNOFF_VARS := $(ECO_LAYOUT_VARS)
endif

signoff:
	$(MAKE) $(SIGNOFF_LAYOUT)
	$(MAKE) $(SIGNOFF_VARS) views
	$(MAKE) -k $(SIGNOFF_VARS) scan-check xcheck xcheck-netlist check-clocks check-area check-views; own=$$?; \
	    signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); whole=$$?; \
	    echo "own checks exit $$own, sign-off exit $$whole"; test $$own -eq 0 -a $$whole -eq 0

# hand-off views against the routed block: abstract pins and obstructions, the
# timing models at SS and FF in a wrapper against flat timing, and the pin order
VIEWS_CHECK_BUILD ?= $(VIEWS_BUILD)_check
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --views $(VIEWS_BUILD) --layout $(FLOW_BUILD)

check-views: views
	$(CHECK_VIEWS) --build $(VIEWS_CHECK_BUILD)

# the check must fail on one moved pin in each of its three parts, and there alone
check-views-selftest: views
	@mkdir -p $(VIEWS_CHECK_BUILD)/selftest
	$(CHECK_VIEWS) --build $(VIEWS_CHECK_BUILD) --break-pin 'program_data[7]' > $(VIEWS_CHECK_BUILD)/selftest/report.txt; \
	    status=$$?; cat $(VIEWS_CHECK_BUILD)/selftest/report.txt; \
	    test $$status -eq 1 \
	    && for part in a b c; do grep -q "^FAIL: ($$part) .*program_data\[7\]" $(VIEWS_CHECK_BUILD)/selftest/report.txt || exit 1; done \
	    && test $$(grep -c '^FAIL: ' $(VIEWS_CHECK_BUILD)/selftest/report.txt) -eq $$(grep -c '^FAIL: .*program_data\[7\]' $(VIEWS_CHECK_BUILD)/selftest/report.txt) \
	    && echo "PASS: the views check fails on the moved pin alone"
