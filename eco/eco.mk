# A functional ECO on the routed database: the RTL and test changes stand as
# patches in eco/ that apply to a copy of the sources under ECO_BUILD, never in
# place, so that the flow still rebuilds the released database from rtl/. Each
# ECO has its own configuration, signoff/fold_engine_ECO_NAME.toml, with a
# [frozen] table and goals.
ECO_NAME ?= eco2
ECO_BUILD ?= build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_BUILD := $(ECO_BUILD)/synth
ECO_CONFIG := signoff/fold_engine_$(ECO_NAME).toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_UNIT_TESTS ?=
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv macros/*.sv tests/control/* tests/lane/* tests/cases/*))
ECO_RTL_FILES := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))

.PHONY: eco-src eco-synth eco-test eco-bench

# patched copy of the sources
eco-src: $(ECO_SRC)/applied

$(ECO_BUILD)/src.hash: FORCE
	$(call content_hash,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied

# synthesis of the patched copy, with the released script and settings
eco-synth: $(ECO_SYNTH_BUILD)/fold_engine.v

$(ECO_SYNTH_BUILD)/synth.hash: FORCE $(ECO_SRC)/applied
	$(call content_hash,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl,$(THREADS) $(NUM_LANES))

$(ECO_SYNTH_BUILD)/fold_engine.v: $(ECO_SYNTH_BUILD)/synth.hash
	@mkdir -p $(ECO_SYNTH_BUILD)
	$(SYNTH_RUN) $(ECO_SYNTH_BUILD) $(THREADS) $(NUM_LANES) constraints/func.sdc $(ECO_RTL_FILES) \
	    > $(ECO_SYNTH_BUILD)/synth.log 2>&1

# unit tests of the changed units on the patched copy
eco-test: $(ECO_SRC)/applied
	CONTROL_BUILD=$(abspath $(ECO_BUILD)/control) sh $(ECO_SRC)/tests/control/run.sh $(ECO_UNIT_TESTS)

# the lane's unit test on the patched copy
.PHONY: eco-lane-test
eco-lane-test: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/lane
	cd $(ECO_SRC) && verilator --binary --timing --assert -j 3 --top-module lane_tb --timescale 1ns/1ps \
	    --Mdir $(abspath $(ECO_BUILD)/lane/obj) -o lane_tb -f tests/lane/files.f > $(abspath $(ECO_BUILD)/lane/build.log) 2>&1
	cd $(ECO_SRC) && $(abspath $(ECO_BUILD)/lane/obj/lane_tb)

# sign-off's lock, design and bench checks of the patched sources, at the ECO's
# period and at the 1.41 GHz grade's (ECO_CONFIG_709)
ECO_CONFIG_709 := signoff/fold_engine_$(ECO_NAME)_709.toml
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO_NAME)_bench
	signoff run $(ECO_CONFIG_709) --only lock,design,bench --out build/signoff/$(ECO_NAME)_bench_709

# The metal-only ECO on the released routed database: the patch plan on spare
# cells from the routed netlist, then the stage itself, which connects them and
# reroutes the nets whose pins changed.
ECO_FLOW_BUILD := $(ECO_BUILD)/flow
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*))
ECO_PLAN_INPUTS := $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def scripts/spare_eco.py scripts/eco_cones.py
ECO_STAGE_INPUTS := $(ECO_FLOW_BUILD)/plan.txt $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/chains.txt \
    constraints/func.sdc constraints/shift.sdc flow/corners.tcl flow/clocks.tcl flow/extract.tcl flow/spare_eco.tcl $(FLOW_HOOKS)
ECO_TIMED = /usr/bin/time -f '$(1) %e s %M kB' -a -o $(ECO_FLOW_BUILD)/runtime.txt

.PHONY: eco-plan eco

eco-plan: $(ECO_FLOW_BUILD)/plan.txt

$(ECO_FLOW_BUILD)/plan.hash: FORCE $(FLOW_BUILD)/final.def
	@mkdir -p $(ECO_FLOW_BUILD)
	$(call content_hash,$(ECO_PLAN_INPUTS),)

$(ECO_FLOW_BUILD)/plan.txt: $(ECO_FLOW_BUILD)/plan.hash
	$(call ECO_TIMED,plan) $(PYTHON) scripts/spare_eco.py --routed $(FLOW_BUILD)/final.v --def $(FLOW_BUILD)/final.def \
	    --liberty $(ECO_LIBERTY) --plan $@.new --report $(ECO_FLOW_BUILD)/plan_report.txt > $(ECO_FLOW_BUILD)/plan.log 2>&1
	mv $@.new $@

eco: $(ECO_FLOW_BUILD)/final.gds

$(ECO_FLOW_BUILD)/eco.hash: FORCE $(ECO_FLOW_BUILD)/plan.txt
	$(call content_hash,$(ECO_STAGE_INPUTS),$(THREADS) $(ROUTE_SETTINGS))

$(ECO_FLOW_BUILD)/final.def: $(ECO_FLOW_BUILD)/eco.hash
	cp $(FLOW_BUILD)/4_cts_macros.txt $(ECO_FLOW_BUILD)/4_cts_macros.txt
	FLOW_BUILD=$(ECO_FLOW_BUILD) ECO_START=$(FLOW_BUILD) ECO_PLAN=$(ECO_FLOW_BUILD)/plan.txt \
	    $(call ECO_TIMED,eco) $(PNR_RUN) flow/spare_eco.tcl > $(ECO_FLOW_BUILD)/eco.log 2>&1

# the stage's report against the configuration's [frozen] table and goals: no
# cell added, removed, resized or moved, spares alone used; the check must fail
# on a report with one moved cell
ECO_FROZEN_CHECK = $(PYTHON) scripts/eco_frozen_check.py --config $(ECO_CONFIG) \
    --report $(ECO_FLOW_BUILD)/eco_report.txt --plan $(ECO_FLOW_BUILD)/plan.txt

.PHONY: eco-frozen-check eco-frozen-check-selftest
eco-frozen-check: $(ECO_FLOW_BUILD)/final.def
	$(ECO_FROZEN_CHECK)

eco-frozen-check-selftest: $(ECO_FLOW_BUILD)/final.def
	sed -E 's/^(cells added [0-9]+ removed [0-9]+ resized [0-9]+ moved) [0-9]+/\1 1/' $(ECO_FLOW_BUILD)/eco_report.txt \
	    > $(ECO_FLOW_BUILD)/eco_report_moved.txt
	! $(PYTHON) scripts/eco_frozen_check.py --config $(ECO_CONFIG) --report $(ECO_FLOW_BUILD)/eco_report_moved.txt \
	    --plan $(ECO_FLOW_BUILD)/plan.txt && echo "PASS: the check fails on a report with one moved cell"

$(ECO_FLOW_BUILD)/final.gds: $(ECO_FLOW_BUILD)/final.def flow/merge_gds.py flow/picture.py $(ECO_CONFIG)
	$(ECO_FROZEN_CHECK)
	$(call ECO_TIMED,gds) klayout -zz -r flow/merge_gds.py -rd def=$(ECO_FLOW_BUILD)/final.def \
	    -rd out=$(ECO_FLOW_BUILD)/final.new.gds -rd platform=$(FLOW_HOME)/platforms/asap7 -rd 'empty=fake.*' \
	    > $(ECO_FLOW_BUILD)/6_gds.log 2>&1
	klayout -zz -r flow/picture.py -rd def=$(ECO_FLOW_BUILD)/final.def -rd out=$(ECO_FLOW_BUILD)/layout.png \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd mark=$(ECO_FLOW_BUILD)/eco_cells.txt \
	    > $(ECO_FLOW_BUILD)/6_picture.log 2>&1
	mv $(ECO_FLOW_BUILD)/final.new.gds $@

# The views and the project's own checks of the ECO's layout run in a second
# make on its folder, with its patched sources, and its stage outputs are taken
# as built.
ECO_XCHECK_SOURCES := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES) $(sort $(wildcard macros/*.sv)))
ECO_LAYOUT_VARS := FLOW_BUILD=$(ECO_FLOW_BUILD) VIEWS_BUILD=$(ECO_BUILD)/views SCAN_BUILD=$(ECO_BUILD)/scan \
    XCHECK_BUILD=$(ECO_BUILD)/xcheck XCHECK_SOURCES="$(ECO_XCHECK_SOURCES)" SPARES_USED=$(ECO_FLOW_BUILD)/eco_cells.txt \
    -o $(ECO_FLOW_BUILD)/final.def -o $(ECO_FLOW_BUILD)/final.gds

# equivalence of the ECO's routed netlist with the patched RTL, and the check
# seen not to pass the released netlist against the same RTL
.PHONY: eco-equiv eco-equiv-selftest
ECO_EQUIV_VARS = EQUIV_BUILD=$(ECO_BUILD)/equiv EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_FLOW_BUILD=$(ECO_FLOW_BUILD)

eco-equiv: $(ECO_FLOW_BUILD)/final.def $(ECO_SRC)/applied
	$(MAKE) $(ECO_EQUIV_VARS) -o $(ECO_FLOW_BUILD)/final.def equiv

eco-equiv-selftest: $(FLOW_BUILD)/final.def $(ECO_SRC)/applied
	$(MAKE) EQUIV_BUILD=$(ECO_BUILD)/equiv_selftest EQUIV_RTL_FILES="$(ECO_RTL_FILES)" \
	    EQUIV_NETLIST=$(FLOW_BUILD)/final.v -o $(FLOW_BUILD)/final.def equiv; \
	    status=$$(cat $(ECO_BUILD)/equiv_selftest/netlist/status); echo "exit $$status on the released netlist"; \
	    test "$$status" -ne 0 && echo "PASS: the check does not pass the released netlist against the patched RTL"
