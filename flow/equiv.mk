ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif
equiv_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
EQUIV_THREADS ?= 4
EQUIV_BUILD := build/equiv
EQUIV_FLOW_BUILD ?= $(or $(FLOW_BUILD),build/flow)
EQUIV_NUM_LANES ?= $(or $(NUM_LANES),4)
EQUIV_RTL_FILES := rtl/fold_pkg.sv $(filter-out rtl/fold_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: equiv equiv-selftest equiv-selftest-port FORCE
FORCE:

# reference and synthesis stages, from the sources and settings of the flow
$(EQUIV_BUILD)/settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo '$(EQUIV_NUM_LANES) $(FLOW_HOME)' | cmp -s - $@ || echo '$(EQUIV_NUM_LANES) $(FLOW_HOME)' > $@

$(EQUIV_BUILD)/synth/ref.v: $(EQUIV_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/equiv/reference.tcl \
    $(EQUIV_BUILD)/settings.txt
	rm -rf $(EQUIV_BUILD)/synth
	mkdir -p $(EQUIV_BUILD)/synth
	/usr/bin/time -f 'reference %e s %M kB' -a -o $(EQUIV_BUILD)/runtime.txt \
	    $(EQUIV_REF_RUN) $(EQUIV_BUILD)/synth $(EQUIV_THREADS) $(EQUIV_NUM_LANES) constraints/func.sdc $(EQUIV_RTL_FILES) \
	    > $(EQUIV_BUILD)/synth.log 2>&1

# the latest netlist of the flow, routed or else placed
EQUIV_NETLIST ?= $(firstword $(wildcard $(EQUIV_FLOW_BUILD)/final.v) $(EQUIV_BUILD)/place.v)

$(EQUIV_BUILD)/place.v: $(EQUIV_FLOW_BUILD)/3_place.def tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) SCAN_LAYOUT=$< SCAN_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl \
	    > $(EQUIV_BUILD)/place.log 2>&1

# The check runs in the real folder behind the build link, with its inputs
# one folder below. The netlist is copied there, so that the flow can write
# a new one meanwhile. The outer time-out only guards the wall budget.
# Tap cells without connections are left out of the copy, because the check
# drops no cell that its libraries lack and the placed netlist still has them.
EQUIV_COPY = grep -v -E '^ TAPCELL_ASAP7_75t_R [^ ]+ \(\);$$' $(EQUIV_NETLIST)
EQUIV_BUDGET ?= 600
EQUIV_JOB_INPUTS := $(EQUIV_BUILD)/synth/ref.v tools/equiv/job.yaml tools/equiv/write_job.py

define equiv_check
	$(EQUIV_JOB) --platform $(FLOW_HOME)/platforms/asap7 --netlist $(1)/fold_engine.v --name $(1)/check \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --out $(EQUIV_BUILD)/$(1).yaml
	cd "$$(realpath $(EQUIV_BUILD))" && { \
	    /usr/bin/time -f '$(1) %e s %M kB' -a -o runtime.txt \
	    timeout -k 30 $$(( $(EQUIV_BUDGET) + 300 )) $(EQUIV_RUN) $(1).yaml > $(1)/check.out 2>&1; \
	    echo $$? > $(1)/status; tail -n 1 $(1)/check.out; }
endef

equiv: $(EQUIV_JOB_INPUTS) $(EQUIV_NETLIST)
	@echo "netlist $(EQUIV_NETLIST)"
	@rm -rf $(EQUIV_BUILD)/netlist
	@mkdir -p $(EQUIV_BUILD)/netlist
	$(EQUIV_COPY) > $(EQUIV_BUILD)/netlist/fold_engine.v
	$(call equiv_check,netlist)
	test "$$(cat $(EQUIV_BUILD)/netlist/status)" -eq 0

# the check must find the netlist with one AND gate turned into an OR
equiv-selftest: $(EQUIV_JOB_INPUTS) $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_BUILD)/selftest
	@mkdir -p $(EQUIV_BUILD)/selftest
	$(EQUIV_COPY) > $(EQUIV_BUILD)/selftest/unchanged.v
	sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_BUILD)/selftest/unchanged.v \
	    > $(EQUIV_BUILD)/selftest/fold_engine.v
	diff $(EQUIV_BUILD)/selftest/unchanged.v $(EQUIV_BUILD)/selftest/fold_engine.v > $(EQUIV_BUILD)/selftest/change.diff; \
	    test $$? -eq 1
	cat $(EQUIV_BUILD)/selftest/change.diff
	$(call equiv_check,selftest)
	test "$$(cat $(EQUIV_BUILD)/selftest/status)" -eq $(EQUIV_DIFFERS) \
	    && echo "PASS: the check finds the changed gate"

# The change above lies deep in the state logic, and the check can end
# undecided on it. This one must be found at once: the port buffer of
# program_valid turned into an inverter.
equiv-selftest-port: $(EQUIV_JOB_INPUTS) $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_BUILD)/selftest_port
	@mkdir -p $(EQUIV_BUILD)/selftest_port
	$(EQUIV_COPY) > $(EQUIV_BUILD)/selftest_port/unchanged.v
	sed -E '/^ BUFx2_ASAP7_75t_R output[0-9]+ \(\.A\(net[0-9]+\),$$/{N;s/^ BUFx2_ASAP7_75t_R (.*\n +\.Y\(program_valid\)\);)$$/ INVx2_ASAP7_75t_R \1/}' \
	    $(EQUIV_BUILD)/selftest_port/unchanged.v > $(EQUIV_BUILD)/selftest_port/fold_engine.v
	diff $(EQUIV_BUILD)/selftest_port/unchanged.v $(EQUIV_BUILD)/selftest_port/fold_engine.v \
	    > $(EQUIV_BUILD)/selftest_port/change.diff; test $$? -eq 1
	cat $(EQUIV_BUILD)/selftest_port/change.diff
	test "$$(grep -c '^>' $(EQUIV_BUILD)/selftest_port/change.diff)" -eq 1
	$(call equiv_check,selftest_port)
	test "$$(cat $(EQUIV_BUILD)/selftest_port/status)" -eq $(EQUIV_DIFFERS) \
	    && echo "PASS: the check finds the inverted port buffer"

.DEFAULT_GOAL := $(equiv_default_goal)
