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
    --cells $(SCAN_CELL_MODELS) $(addprefix --macro ,$(MACRO_MODELS)) --sim "$(SIM_RUN)" \
    $(if $(SPARES_USED),--spares-used $(SPARES_USED))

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

# The abstract's pins against release 1.3's, which the 1.5 GHz grade replaces in
# place. The views are read as they stand and not rebuilt, so that a release's
# views or those of a copied layout can be checked by giving PINS_LEF.
PINS_LEF ?= $(or $(VIEWS_BUILD),build/views)/fold_engine.lef
PINS_TABLE ?= tests/cases/release_1_3_pins.txt
PINS_BUILD ?= build/pins
CHECK_PINS = $(PYTHON) scripts/check_pins.py --table $(PINS_TABLE)

.PHONY: check-pins check-pins-selftest

check-pins: scripts/check_pins.py scripts/pin_table.py $(PINS_TABLE)
	$(CHECK_PINS) $(PINS_LEF)

# the check must fail on program_data[7] moved 0.216 um along the east edge, and
# there alone, and on an empty, a missing and a pinless abstract
check-pins-selftest: scripts/check_pins.py scripts/pin_table.py $(PINS_TABLE)
	@mkdir -p $(PINS_BUILD)/selftest
	rm -f $(PINS_BUILD)/selftest/*.lef
	$(CHECK_PINS) $(PINS_LEF) --moved-copy $(PINS_BUILD)/selftest/moved.lef --move-pin 'program_data[7]' --distance 0.216
	$(CHECK_PINS) $(PINS_BUILD)/selftest/moved.lef > $(PINS_BUILD)/selftest/report.txt; \
	    status=$$?; cat $(PINS_BUILD)/selftest/report.txt; \
	    test $$status -eq 1 \
	    && test $$(grep -c '^FAIL: ' $(PINS_BUILD)/selftest/report.txt) -eq 1 \
	    && grep -q '^FAIL: pin program_data\[7\]: moved +0.216 um in y ' $(PINS_BUILD)/selftest/report.txt \
	    && echo "PASS: the pin check fails on the moved pin alone"
	touch $(PINS_BUILD)/selftest/empty.lef
	{ sed '/^  PIN /,$$d' $(PINS_LEF); printf 'END fold_engine\nEND LIBRARY\n'; } > $(PINS_BUILD)/selftest/no_pins.lef
	for lef in empty missing no_pins; do \
	    $(CHECK_PINS) $(PINS_BUILD)/selftest/$$lef.lef; test $$? -eq 1 || exit 1; \
	done; echo "PASS: the pin check fails on an empty, a missing and a pinless abstract"

# spare cells of the latest layout: groups, reach, ties, and no scan or clock net
SPARES_LAYOUT ?= $(firstword $(wildcard $(CHECKS_FLOW_BUILD)/final.def) $(CHECKS_FLOW_BUILD)/3_place.def)
SPARES_CHECK_BUILD := build/spares/check
SPARES_SELFTEST_GROUP ?= 40

.PHONY: check-spares check-spares-selftest
# SPARES_USED names the spare cells that an ECO connected
SPARES_USED ?=
check-spares: $(SPARES_LAYOUT) scripts/spares_report.py
	$(PYTHON) scripts/spares_report.py $(SPARES_LAYOUT) $(if $(SPARES_USED),--used $(SPARES_USED))

# The check must fail on a copy of the layout without the north-west corner's
# group, on distance alone.
check-spares-selftest: $(SPARES_LAYOUT) scripts/spares_report.py
	@mkdir -p $(SPARES_CHECK_BUILD)
	awk '/^ *- spare_$(SPARES_SELFTEST_GROUP)_/ { skip = 1 } !skip { print } skip && /;/ { skip = 0 }' \
	    $(SPARES_LAYOUT) > $(SPARES_CHECK_BUILD)/without_group.def
	$(PYTHON) scripts/spares_report.py $(SPARES_CHECK_BUILD)/without_group.def > $(SPARES_CHECK_BUILD)/selftest.txt; \
	    status=$$?; cat $(SPARES_CHECK_BUILD)/selftest.txt; \
	    test $$status -eq 1 \
	    && grep -Eq '^FAIL: cell .* from the nearest spare group' $(SPARES_CHECK_BUILD)/selftest.txt \
	    && test $$(grep -c '^FAIL' $(SPARES_CHECK_BUILD)/selftest.txt) -eq 1 \
	    && echo "PASS: the spares check fails without group $(SPARES_SELFTEST_GROUP)"

# Setup at SS with the macros at 316 ps clock to output and 73 ps setup, in
# both modes. Negative slack is the result, not a failure of the target.
SENSITIVITY_LAYOUT ?= $(CHECKS_FLOW_BUILD)
SENSITIVITY_BUILD := build/sensitivity
SENSITIVITY_PERIOD ?= 667
SENSITIVITY_THREADS ?= 3

.PHONY: macro-sensitivity
macro-sensitivity: scripts/macro_sensitivity.tcl scripts/path_classes.py
	for mode in func shift; do \
	    mkdir -p $(SENSITIVITY_BUILD)/$$mode; \
	    FLOW_HOME=$(FLOW_HOME) DEF=$(SENSITIVITY_LAYOUT)/final.def SPEF=$(SENSITIVITY_LAYOUT)/final.spef \
	    MODE=$$mode CORE_CLK_PERIOD=$(SENSITIVITY_PERIOD) THREADS=$(SENSITIVITY_THREADS) OUT=$(SENSITIVITY_BUILD)/$$mode \
	    openroad -no_init -no_splash -exit scripts/macro_sensitivity.tcl > $(SENSITIVITY_BUILD)/$$mode/run.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(SENSITIVITY_BUILD)/$$mode/run.log; exit 1; }; \
	    cat $(SENSITIVITY_BUILD)/$$mode/figures.txt; echo; \
	done
	for report in endpoints_constrained endpoints; do \
	    $(PYTHON) scripts/path_classes.py $(SENSITIVITY_BUILD)/func/$$report.tsv \
	        > $(SENSITIVITY_BUILD)/func/$$report.classes.txt || { cat $(SENSITIVITY_BUILD)/func/$$report.classes.txt; exit 1; }; \
	done
	cd $(SENSITIVITY_BUILD)/func && cut -c1-57 endpoints_constrained.classes.txt > constrained.columns \
	    && cut -c43-57 endpoints.classes.txt > sensitivity.columns \
	    && { echo "func classes: as constrained, then with the sensitivity derate"; \
	         paste -d '' constrained.columns sensitivity.columns; } > classes.txt \
	    && rm constrained.columns sensitivity.columns && cat classes.txt

# Saving of the five ingress clock gates, measured in the power check's own
# session of a sign-off output folder.
GATE_SAVING_SIGNOFF ?= build/signoff/full
GATE_SAVING_BUILD := build/gate_power
GATE_SAVING_OUT = $(GATE_SAVING_BUILD)/$(notdir $(GATE_SAVING_SIGNOFF))

.PHONY: gate-saving
gate-saving: scripts/gate_saving.tcl
	@mkdir -p $(GATE_SAVING_BUILD)
	SIGNOFF=$(GATE_SAVING_SIGNOFF) OUT=$(GATE_SAVING_OUT).saving.txt \
	    openroad -threads 1 -no_init -no_splash -exit scripts/gate_saving.tcl > $(GATE_SAVING_OUT).saving.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(GATE_SAVING_OUT).saving.log; exit 1; }
	cat $(GATE_SAVING_OUT).saving.txt

checks-selftest: scan-check-selftest xcheck-selftest

.DEFAULT_GOAL := $(checks_default_goal)
