control_default_goal := $(.DEFAULT_GOAL)

.PHONY: dispatch-test dispatch-test-base

# the dispatcher's lane choice
dispatch-test:
	CONTROL_BUILD=build/control_dispatch CONTROL_RTL=rtl sh tests/control/run.sh tb_dispatch

# Release 2.0's lane choice, in a copy of the sources with release 2.1's patch
# of the lane choice taken back (not in CI)
LANE_CHOICE_BASE ?= build/lane_choice_base

$(LANE_CHOICE_BASE)/applied: $(wildcard rtl/*.sv macros/*.sv) eco/rtl.patch
	rm -rf $(LANE_CHOICE_BASE)
	mkdir -p $(LANE_CHOICE_BASE)
	cp -r rtl macros $(LANE_CHOICE_BASE)/
	patch -d $(LANE_CHOICE_BASE) -p1 -R --no-backup-if-mismatch --quiet < eco/rtl.patch
	touch $@

# The same bench on release 2.0's dispatcher must run to its end and fail on the
# lane choice. A build failure or a run without the bench's verdict fails here.
dispatch-test-base: $(LANE_CHOICE_BASE)/applied
	CONTROL_BUILD=build/control_dispatch_base CONTROL_RTL=$(LANE_CHOICE_BASE)/rtl sh tests/control/run.sh tb_dispatch; \
	    status=$$?; log=build/control_dispatch_base/tb_dispatch.log; \
	    if test $$status -ne 0 && grep -qs '^FAIL tb_dispatch: [0-9]* errors' $$log \
	        && grep -qs 'went to lane [0-9], lane [0-9] expected' $$log; then \
	        echo "PASS: tb_dispatch fails on release 2.0's lane choice, as it must"; \
	    else \
	        echo "FAIL: tb_dispatch did not fail on release 2.0's lane choice (exit $$status), see $$log"; exit 1; \
	    fi

.DEFAULT_GOAL := $(control_default_goal)
