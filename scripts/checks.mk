ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif
checks_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECKS_FLOW_BUILD ?= $(or $(FLOW_BUILD),build/flow)
SCAN_BUILD := build/scan
XCHECK_BUILD := build/xcheck

MACRO_MODELS := macros/fakeram_256x128.sv macros/fakeram7_128x64.sv macros/fakeregfile_128x64.sv

.PHONY: scan-check scan-check-selftest xcheck xcheck-selftest xcheck-netlist checks-selftest

# scan shift through every chain of the latest layout
SCAN_LAYOUT ?= $(firstword $(wildcard $(CHECKS_FLOW_BUILD)/final.def) $(CHECKS_FLOW_BUILD)/3_place.def)
SCAN_NETLIST ?= $(firstword $(wildcard $(CHECKS_FLOW_BUILD)/final.v) $(SCAN_BUILD)/fold_engine.v)
SCAN_CHAINS ?= $(CHECKS_FLOW_BUILD)/chains.txt
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
    --cells $(SCAN_CELL_MODELS) $(addprefix --macro ,$(MACRO_MODELS)) --sim "$(SIM_RUN)"

$(SCAN_BUILD)/fold_engine.v: $(SCAN_LAYOUT) tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_BUILD)
	FLOW_HOME=$(FLOW_HOME) SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_NETLIST=$@ \
	    /usr/bin/time -f 'netlist %e s %M kB' -o $(SCAN_BUILD)/runtime.txt \
	    $(PNR_RUN) tests/scan/write_netlist.tcl > $(SCAN_BUILD)/write_netlist.log 2>&1

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS) $(MACRO_MODELS) scripts/scan_shift.py tests/scan/scan_tb.sv
	$(SCAN_SHIFT) --build $(SCAN_BUILD)

# the check must fail on chain 5 with one link broken
scan-check-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(MACRO_MODELS) scripts/scan_shift.py tests/scan/scan_tb.sv
	@mkdir -p $(SCAN_BUILD)/selftest
	$(SCAN_SHIFT) --build $(SCAN_BUILD)/selftest --break-chain 5 > $(SCAN_BUILD)/selftest/report.txt; \
	    status=$$?; cat $(SCAN_BUILD)/selftest/report.txt; \
	    test $$status -eq 1 \
	    && grep -Eq '^ +5 .*FAIL: .*shifted bits wrong' $(SCAN_BUILD)/selftest/report.txt \
	    && test $$(grep -Ec '^ +[0-9]+ .* pass$$' $(SCAN_BUILD)/selftest/report.txt) -eq 15 \
	    && echo "PASS: the scan check fails on chain 5 alone"

# cell models for the netlist, also used by the reset check of the netlist
$(SCAN_BUILD)/cells.v: $(SCAN_NETLIST) $(MACRO_MODELS) scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py --models-only --netlist $(SCAN_NETLIST) --cells $(SCAN_CELL_MODELS) \
	    $(addprefix --macro ,$(MACRO_MODELS)) --build $(SCAN_BUILD)

# four-state reset check of the RTL
XCHECK_SOURCES := rtl/fold_pkg.sv $(filter-out rtl/fold_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard macros/*.sv))
RESET_XCHECK = $(PYTHON) scripts/reset_xcheck.py $(XCHECK_SOURCES) --sim "$(SIM_RUN)"

xcheck: $(XCHECK_SOURCES) scripts/reset_xcheck.py tests/xcheck/xcheck_tb.sv
	$(RESET_XCHECK) --build $(XCHECK_BUILD)

# the check must fail on the egress without the reset of its unit choice
xcheck-selftest: $(XCHECK_SOURCES) scripts/reset_xcheck.py tests/xcheck/xcheck_tb.sv
	@mkdir -p $(XCHECK_BUILD)/selftest
	$(RESET_XCHECK) --build $(XCHECK_BUILD)/selftest --break-reset > $(XCHECK_BUILD)/selftest/report.txt; \
	    status=$$?; cat $(XCHECK_BUILD)/selftest/report.txt; \
	    test $$status -eq 1 \
	    && grep -Eq '^FAIL: control outputs unknown after reset: .*program_valid' $(XCHECK_BUILD)/selftest/report.txt \
	    && echo "PASS: the reset check fails without the egress reset"

# the same reset check on the netlist, where the cell models take no branch on x
xcheck-netlist: $(SCAN_BUILD)/cells.v $(SCAN_NETLIST) $(MACRO_MODELS) scripts/reset_xcheck.py tests/xcheck/xcheck_tb.sv
	$(PYTHON) scripts/reset_xcheck.py --netlist $(SCAN_BUILD)/cells.v $(MACRO_MODELS) $(SCAN_NETLIST) \
	    --sim "$(SIM_RUN)" --build $(XCHECK_BUILD)/netlist

checks-selftest: scan-check-selftest xcheck-selftest

.DEFAULT_GOAL := $(checks_default_goal)
