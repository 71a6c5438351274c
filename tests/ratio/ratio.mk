ratio_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
RATIO_BUILD ?= build/ratio
RATIO_JOBS ?= 4
RATIO_SOURCE ?= .

.PHONY: ratio ratio-ci

# every run of design.json at seven core_clk periods and four phase sets
ratio:
	$(PYTHON) tests/ratio/ratio.py --build $(RATIO_BUILD) --source $(RATIO_SOURCE) --jobs $(RATIO_JOBS)

# the periods at which the returns run was seen to fail, at three phase sets
ratio-ci:
	$(PYTHON) tests/ratio/ratio.py --build $(RATIO_BUILD)/ci --source $(RATIO_SOURCE) --jobs $(RATIO_JOBS) \
	    --periods 0.640,0.667,0.690 --phases 0/0,417/707,833/293

.DEFAULT_GOAL := $(ratio_default_goal)
