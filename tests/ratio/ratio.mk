ratio_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
RATIO_BUILD ?= build/ratio
RATIO_JOBS ?= 4
RATIO_SOURCE ?= .
RATIO_SEED ?= 1

.PHONY: ratio ratio-ci ratio-misses-selftest ratio-lane-choice ratio-lane-choice-base

# every run of design.json at seven core_clk periods and four phase sets
ratio:
	$(PYTHON) tests/ratio/ratio.py --build $(RATIO_BUILD) --source $(RATIO_SOURCE) --jobs $(RATIO_JOBS) \
	    --seed $(RATIO_SEED)

# The periods at which the returns run was seen to fail, at three phase sets. The
# runs of tests/ratio/misses.txt must fail with their listed line, and every other
# run must pass.
ratio-ci:
	$(PYTHON) tests/ratio/ratio.py --build $(RATIO_BUILD)/ci --source $(RATIO_SOURCE) --jobs $(RATIO_JOBS) \
	    --periods 0.640,0.667,0.690 --phases 0/0,417/707,833/293 --seed $(RATIO_SEED)

# The list of misses must not pass a listed run that passes, nor a failure that is
# not listed: the core reset run at 0.640 ns and seed 2 passes in phases 0/0 and
# fails in 417/707.
RATIO_MISSES_SELFTEST := --build $(RATIO_BUILD)/ci --source $(RATIO_SOURCE) --jobs $(RATIO_JOBS) \
    --periods 0.640 --phases 0/0,417/707 --runs reset_core --seed 2

ratio-misses-selftest:
	@mkdir -p $(RATIO_BUILD)/selftest
	{ cat tests/ratio/misses.txt; grep '^0.640 417/707 reset_core' tests/ratio/misses.txt | sed 's|^0.640 417/707 |0.640 0/0 |'; } \
	    > $(RATIO_BUILD)/selftest/passing.txt
	$(PYTHON) tests/ratio/ratio.py $(RATIO_MISSES_SELFTEST) --misses $(RATIO_BUILD)/selftest/passing.txt \
	    > $(RATIO_BUILD)/selftest/passing.log; test $$? -eq 1 \
	    && grep -q '^FAIL: listed miss reset_core.* at 0.640 ns, phases 0/0, seed 2 did not fail' $(RATIO_BUILD)/selftest/passing.log
	$(PYTHON) tests/ratio/ratio.py $(RATIO_MISSES_SELFTEST) --misses '' > $(RATIO_BUILD)/selftest/unlisted.log; \
	    test $$? -eq 1 && grep -q '^FAIL: 1 of 2 runs, 0 failed runs listed' $(RATIO_BUILD)/selftest/unlisted.log
	$(PYTHON) tests/ratio/ratio.py $(RATIO_MISSES_SELFTEST)
	@echo "PASS: the list fails a listed run that passes and an unlisted failure, and passes the listed one"

# The workload run at core_clk 0.620 ns, chan_clk and host_clk started 833 and
# 293 ps after it, where the lowest idle lane missed the sustained rate on the RTL
# of dd0c9dc.
# The lane choice of rtl/ must pass at every seed. Release 2.0's (the copy of
# tests/control/control.mk) must fail at seed 1 on the rate, and the other seeds
# are reported.
LANE_CHOICE_BASE ?= build/lane_choice_base
RATIO_LANE_CHOICE := --periods 0.620 --phases 833/293 --runs workload --seeds 1,2,3,4

ratio-lane-choice:
	$(PYTHON) tests/ratio/ratio.py --build build/ratio_lane_choice --source . --jobs $(RATIO_JOBS) \
	    $(RATIO_LANE_CHOICE)

ratio-lane-choice-base: $(LANE_CHOICE_BASE)/applied
	$(PYTHON) tests/ratio/ratio.py --build build/ratio_lane_choice_base --source $(LANE_CHOICE_BASE) --jobs $(RATIO_JOBS) \
	    $(RATIO_LANE_CHOICE) --must-fail 1 --fail-line 'core cycles per codeword at chan_clk'

.DEFAULT_GOAL := $(ratio_default_goal)
