capture_default_goal := $(.DEFAULT_GOAL)

CAPTURE_BUILD := build/capture
CAPTURE_RUNS ?=

.PHONY: capture-check capture-check-selftest

# every macro read taken exactly on the edge after it, in every run of the bench
capture-check:
	CAPTURE_BUILD=$(CAPTURE_BUILD) sh tests/capture/run.sh $(CAPTURE_RUNS)

# the check must fail on a capture moved a cycle late in a copy of the RTL
capture-check-selftest:
	CAPTURE_BUILD=$(CAPTURE_BUILD) sh tests/capture/selftest.sh

.DEFAULT_GOAL := $(capture_default_goal)
