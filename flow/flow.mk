ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
NUM_LANES ?= 4
SYNTH_BUILD ?= build/synth
FLOW_BUILD ?= build/flow

export FLOW_HOME
export FLOW_BUILD
export FLOW_THREADS := $(THREADS)
export SYNTH_NETLIST := $(SYNTH_BUILD)/fold_engine.v

# floorplan: the outline of the frozen RTL, and the specification's starting
# utilization, which the floorplan check bounds
export CORE_WIDTH := 151.20
export CORE_HEIGHT := 302.40
export CORE_MARGIN := 2.16
export FLOORPLAN_UTILIZATION := 62
export FLOORPLAN_CHANNEL := 15
export MACRO_HALO := 2
export TAP_DISTANCE := 25

# power grid, whose M6 straps the west pins avoid
export GRID_M6_WIDTH := 0.288
export GRID_M6_SPACING := 0.096
export GRID_M6_PITCH := 10.8
export GRID_M6_OFFSET := 2.7
export MACRO_M5_WIDTH := 0.504
export MACRO_M5_PITCH := 2.16
export GRID_M7_WIDTH := 0.544
export GRID_M7_SPACING := 0.544
export GRID_M7_PITCH := 10.8
export GRID_M7_OFFSET := 2.7

# placement
export PLACE_DENSITY := 0.65

# clock trees, with the macros' offsets scheduled in flow/clock_offsets.txt.
# The registers' mean of core_clk aims 5 ps under the 312 ps that the ports'
# budgets assume, because the latest late arrival stood 44 ps after the mean
# with a skew limit of 20 ps, and the tree aims at 350 ps of insertion. The
# delays at the roots aim short by what routing adds to the mean (6 to 14 ps
# on two floorplans), and are trimmed once routed.
export CTS_MAX_SKEW := 20
export CTS_MAX_SLEW := 50
export CTS_CORE_MEAN := 307
export CTS_FOREIGN_INSERTION := 312
export CTS_ROUTE_ALLOWANCE := 10
export MACRO_CHAIN_LEAD := 10
export MACRO_CHAIN_RISE := 10.8
export HOLD_MARGIN := 15

# routing, with a hold margin on extracted wires that leaves every endpoint
# 10 ps at sign-off (whose extraction read hold up to 4 ps worse than the
# flow's), a wider hold uncertainty at the macros' clock pins, and a margin in
# percent on the slew limits
export ROUTE_HOLD_MARGIN := 15
export MACRO_HOLD_UNCERTAINTY := 40
export ROUTE_SLEW_MARGIN := 25
CTS_SETTINGS := $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_CORE_MEAN) $(CTS_FOREIGN_INSERTION) $(CTS_ROUTE_ALLOWANCE) \
    $(MACRO_CHAIN_LEAD) $(MACRO_CHAIN_RISE) $(HOLD_MARGIN)
ROUTE_SETTINGS := $(CTS_SETTINGS) $(ROUTE_HOLD_MARGIN) $(MACRO_HOLD_UNCERTAINTY) $(ROUTE_SLEW_MARGIN)

RTL_FILES := rtl/fold_pkg.sv $(filter-out rtl/fold_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SETTINGS := $(THREADS) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(FLOORPLAN_UTILIZATION) $(FLOORPLAN_CHANNEL) $(MACRO_HALO) $(TAP_DISTANCE) \
    $(GRID_M6_WIDTH) $(GRID_M6_SPACING) $(GRID_M6_PITCH) $(GRID_M6_OFFSET) \
    $(GRID_M7_WIDTH) $(GRID_M7_SPACING) $(GRID_M7_PITCH) $(GRID_M7_OFFSET) $(MACRO_M5_WIDTH) $(MACRO_M5_PITCH)

# core_clk's period in ps, which the constraints read from the environment at
# every stage: 667 for the 1.5 GHz grade, empty for the 1.41 GHz grade's 709.
# LANE_REGIONS=1 holds each lane's logic to its bank pair during global
# placement, and 0 keeps release 1.3's floorplan.
CORE_CLK_PERIOD ?= 667
LANE_REGIONS ?= 1
GRADE_SETTINGS :=
ifneq ($(CORE_CLK_PERIOD),)
export CORE_CLK_PERIOD
GRADE_SETTINGS += period $(CORE_CLK_PERIOD)
endif
ifneq ($(LANE_REGIONS),0)
GRADE_SETTINGS += lane regions
endif
export LANE_REGIONS
FLOW_SETTINGS += $(GRADE_SETTINGS)

# A stage reruns when the content of its inputs or settings changes. Its hash
# file is rewritten only then, so its date moves only then.
define content_hash
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TIMED = /usr/bin/time -f '$(1) %e s %M kB' -a -o $(FLOW_BUILD)/runtime.txt

.PHONY: synth floorplan place cts route final early check-floorplan check-clocks check-area
.PHONY: FORCE
FORCE:

# synthesis
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl
synth: $(SYNTH_NETLIST)

$(SYNTH_BUILD)/synth.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(THREADS) $(NUM_LANES)$(if $(CORE_CLK_PERIOD), period $(CORE_CLK_PERIOD)))

$(SYNTH_NETLIST): $(SYNTH_BUILD)/synth.hash
	@mkdir -p $(FLOW_BUILD)
	$(call TIMED,synth) $(SYNTH_RUN) $(SYNTH_BUILD) $(THREADS) $(NUM_LANES) constraints/func.sdc $(RTL_FILES) \
	    > $(SYNTH_BUILD)/synth.log 2>&1

# floorplan, scan flops and power grid
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/libs.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
floorplan: $(FLOW_BUILD)/2_3_pdn.odb

$(FLOW_BUILD)/floorplan.hash: FORCE $(SYNTH_NETLIST)
	$(call content_hash,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/floorplan.hash
	$(call TIMED,floorplan) $(PNR_RUN) flow/floorplan.tcl > $(FLOW_BUILD)/2_1_floorplan.log 2>&1
	$(call TIMED,scan) $(PNR_RUN) flow/scan.tcl > $(FLOW_BUILD)/2_2_scan.log 2>&1
	$(call TIMED,pdn) $(PNR_RUN) flow/pdn.tcl > $(FLOW_BUILD)/2_3_pdn.log 2>&1

# placement
PLACE_INPUTS := $(FLOW_BUILD)/2_3_pdn.odb constraints/func.sdc flow/libs.tcl flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/report.tcl
place: $(FLOW_BUILD)/3_place.def

$(FLOW_BUILD)/place.hash: FORCE $(FLOW_BUILD)/2_3_pdn.odb
	$(call content_hash,$(PLACE_INPUTS),$(FLOW_SETTINGS) $(PLACE_DENSITY))

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/place.hash
	$(call TIMED,place) $(PNR_RUN) flow/place.tcl > $(FLOW_BUILD)/3_place.log 2>&1

# clock trees, with timing repair
CTS_INPUTS := $(FLOW_BUILD)/3_place.odb constraints/func.sdc constraints/shift.sdc flow/corners.tcl flow/clocks.tcl \
    flow/clock_offsets.txt flow/cts.tcl
cts: $(FLOW_BUILD)/4_cts.def

$(FLOW_BUILD)/cts.hash: FORCE $(FLOW_BUILD)/3_place.def
	$(call content_hash,$(CTS_INPUTS),$(FLOW_SETTINGS) $(PLACE_DENSITY) $(CTS_SETTINGS))

$(FLOW_BUILD)/4_cts.def: $(FLOW_BUILD)/cts.hash
	$(call TIMED,cts) $(PNR_RUN) flow/cts.tcl > $(FLOW_BUILD)/4_cts.log 2>&1

# global and detailed routing, fill, the netlist and the DEF for sign-off
ROUTE_INPUTS := $(FLOW_BUILD)/4_cts.odb constraints/func.sdc constraints/shift.sdc flow/corners.tcl flow/clocks.tcl \
    flow/clock_offsets.txt flow/route.tcl flow/extract.tcl $(FLOW_HOOKS)
route: $(FLOW_BUILD)/final.def

$(FLOW_BUILD)/route.hash: FORCE $(FLOW_BUILD)/4_cts.def
	$(call content_hash,$(ROUTE_INPUTS),$(FLOW_SETTINGS) $(PLACE_DENSITY) $(ROUTE_SETTINGS))

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/route.hash
	$(call TIMED,route) $(PNR_RUN) flow/route.tcl > $(FLOW_BUILD)/5_route.log 2>&1

# GDS and picture of the routed block. The fakeram macros have no layout in
# the kit, so they stay empty cells, which sign-off takes as black boxes with
# their LEF pins.
FINAL_INPUTS := $(FLOW_BUILD)/final.def flow/merge_gds.py flow/picture.py
final: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.hash: FORCE $(FLOW_BUILD)/final.def
	$(call content_hash,$(FINAL_INPUTS),$(FLOW_SETTINGS))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.hash
	$(call TIMED,gds) klayout -zz -r flow/merge_gds.py -rd def=$(FLOW_BUILD)/final.def -rd out=$(FLOW_BUILD)/final.new.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd 'empty=fake.*' > $(FLOW_BUILD)/6_gds.log 2>&1
	klayout -zz -r flow/picture.py -rd def=$(FLOW_BUILD)/final.def -rd out=$(FLOW_BUILD)/layout.png \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 > $(FLOW_BUILD)/6_picture.log 2>&1
	mv $(FLOW_BUILD)/final.new.gds $@

# Hand-off views of the routed block for the top level. The routed database
# stands for final.def, which routing writes with it, so that a copy of a
# layout can be given as FLOW_BUILD with `-o FLOW_BUILD/final.gds`.
VIEWS_BUILD ?= build/views
RUN ?= dev
VIEW_CORNERS := slow typ fast
VIEW_LAYOUT := $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.v
VIEW_TABLES = $(PYTHON) flow/view_tables.py
VIEW_FILES := fold_engine.gds fold_engine.v fold_engine.lef fold_engine.spef \
    $(foreach corner,$(VIEW_CORNERS),fold_engine_$(corner).lib) \
    fold_engine.func.sdc fold_engine.shift.sdc fold_engine.undriven.sdc constraints.func.sdc constraints.shift.sdc \
    port_budgets.txt pin_order.txt clock_offsets.txt
.PHONY: views

views: $(VIEWS_BUILD)/MANIFEST.txt

$(VIEWS_BUILD)/fold_engine.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_BUILD)/fold_engine.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(dir $@)
	cp $< $@

# One extraction serves every corner: the extraction rules hold a single model.
$(VIEWS_BUILD)/fold_engine.spef: $(FLOW_BUILD)/final.spef
	@mkdir -p $(dir $@)
	test "$$(grep -c '^DensityModel' $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)" -eq 1
	cp $< $@

# The constraints as sign-off read them, with core_clk's period of the layout's run
# written out, since a top level reads them without the flow's variables.
$(VIEWS_BUILD)/constraints.%.sdc: constraints/%.sdc flow/view_tables.py $(FLOW_BUILD)/5_route.odb
	@mkdir -p $(dir $@)
	$(VIEW_TABLES) sdc --source $< --period '$(CORE_CLK_PERIOD)' --out $@

$(VIEWS_BUILD)/fold_engine.undriven.sdc: constraints/func.sdc flow/view_tables.py $(FLOW_BUILD)/5_route.odb
	@mkdir -p $(dir $@)
	$(VIEW_TABLES) sdc --source $< --period '$(CORE_CLK_PERIOD)' --undriven --out $@

$(VIEWS_BUILD)/fold_engine.lef: $(VIEW_LAYOUT) flow/final.tcl
	@mkdir -p $(VIEWS_BUILD)/logs
	VIEWS_BUILD=$(VIEWS_BUILD) $(PNR_RUN) flow/final.tcl > $(VIEWS_BUILD)/logs/abstract.log 2>&1

# the constraints resolved by the open timer on the routed block, as sign-off reads them
$(VIEWS_BUILD)/fold_engine.%.sdc: $(VIEW_LAYOUT) constraints/%.sdc flow/view_sdc.tcl
	@mkdir -p $(VIEWS_BUILD)/logs
	VIEWS_BUILD=$(VIEWS_BUILD) VIEW_MODE=$* openroad -no_init -exit flow/view_sdc.tcl > $(VIEWS_BUILD)/logs/sdc_$*.log 2>&1

$(VIEWS_BUILD)/fold_engine_%.lib: $(VIEW_LAYOUT) flow/corners.tcl flow/views.tcl $(VIEWS_BUILD)/fold_engine.undriven.sdc
	@mkdir -p $(VIEWS_BUILD)/logs
	VIEWS_BUILD=$(VIEWS_BUILD) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(VIEWS_BUILD)/logs/model_$*.log 2>&1

$(VIEWS_BUILD)/port_budgets.txt: $(VIEWS_BUILD)/fold_engine.func.sdc flow/view_tables.py
	$(VIEW_TABLES) budgets --sdc $< --def $(FLOW_BUILD)/final.def --out $@

$(VIEWS_BUILD)/pin_order.txt: $(FLOW_BUILD)/5_route.odb flow/view_tables.py
	@mkdir -p $(dir $@)
	$(VIEW_TABLES) pins --def $(FLOW_BUILD)/final.def --out $@

# The clock check's tables of the routed arrivals. Its misses are its own
# verdict and leave the tables whole, so only an unreadable layout stops here.
VIEW_CLOCK_TABLES := $(foreach corner,SS FF,$(FLOW_BUILD)/clocks/func_$(corner).tsv)

$(VIEW_CLOCK_TABLES) &: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/final.spef scripts/clock_report.py scripts/clock_arrivals.tcl
	@mkdir -p $(FLOW_BUILD)/clocks
	$(PYTHON) scripts/clock_report.py --build $(FLOW_BUILD) --tables $(FLOW_BUILD)/clocks > $(FLOW_BUILD)/clocks/report.txt; \
	    test $$? -le 1

$(VIEWS_BUILD)/clock_offsets.txt: flow/clock_offsets.txt $(FLOW_BUILD)/4_cts_macros.txt $(VIEW_CLOCK_TABLES) flow/view_tables.py
	@mkdir -p $(dir $@)
	$(VIEW_TABLES) offsets --schedule flow/clock_offsets.txt --macros $(FLOW_BUILD)/4_cts_macros.txt \
	    --tables $(FLOW_BUILD)/clocks --out $@

$(VIEWS_BUILD)/MANIFEST.txt: $(addprefix $(VIEWS_BUILD)/,$(VIEW_FILES)) flow/view_tables.py FORCE
	$(VIEW_TABLES) manifest --views $(VIEWS_BUILD) --run $(RUN) --out $@ $(VIEW_FILES)

# checks on the placed design
check-floorplan: $(FLOW_BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.def

# checks on the routed design: clock trees at every mode and corner, hold
# buffers and threshold voltages
check-clocks: $(FLOW_BUILD)/final.def
	python3 scripts/clock_report.py --build $(FLOW_BUILD) --tables $(FLOW_BUILD)/clocks --table $(FLOW_BUILD)/clocks/offset_table.rst

check-area: $(FLOW_BUILD)/final.def
	python3 scripts/area_report.py $(FLOW_BUILD)/final.def

# Path classes of the placement before and after its setup repair, and after
# the clock trees, with the macros' read paths apart and a global route of the
# clocked layout for congestion. A failed step or an endpoint without a class
# stops the target.
CLASSES_BUILD := $(FLOW_BUILD)/classes
.PHONY: path-classes

path-classes: $(FLOW_BUILD)/4_cts.def
	@mkdir -p $(CLASSES_BUILD)
	rm -f $(FLOW_BUILD)/3_place_unrepaired.odb
	$(PNR_RUN) scripts/place_unrepaired.tcl > $(CLASSES_BUILD)/place_unrepaired.log 2>&1
	test -f $(FLOW_BUILD)/3_place_unrepaired.odb
	for stage in 3_place_unrepaired 3_place 4_cts; do \
	    LAYOUT=$(FLOW_BUILD)/$$stage.odb OUT=$(CLASSES_BUILD)/$$stage.tsv \
	    CLOCKED=$$(test $$stage = 4_cts && echo 1 || echo 0) GLOBAL_ROUTE=$$(test $$stage = 4_cts && echo 1 || echo 0) \
	    $(PNR_RUN) scripts/endpoint_paths.tcl > $(CLASSES_BUILD)/$$stage.log 2>&1 || exit 1; \
	    for report in $$stage $$stage.reads; do \
	        $(PYTHON) scripts/path_classes.py $(CLASSES_BUILD)/$$report.tsv --worst $(CLASSES_BUILD)/$$report.worst.tsv \
	            > $(CLASSES_BUILD)/$$report.classes.txt || { cat $(CLASSES_BUILD)/$$report.classes.txt; exit 1; }; \
	    done; \
	done

# the same on the routed layout, with the flow's final parasitics
.PHONY: path-classes-routed

path-classes-routed: $(FLOW_BUILD)/final.def
	@mkdir -p $(CLASSES_BUILD)
	LAYOUT=$(FLOW_BUILD)/5_route.odb SPEF=$(FLOW_BUILD)/final.spef OUT=$(CLASSES_BUILD)/5_route.tsv CLOCKED=1 \
	    $(PNR_RUN) scripts/endpoint_paths.tcl > $(CLASSES_BUILD)/5_route.log 2>&1
	for report in 5_route 5_route.reads; do \
	    $(PYTHON) scripts/path_classes.py $(CLASSES_BUILD)/$$report.tsv --worst $(CLASSES_BUILD)/$$report.worst.tsv \
	        > $(CLASSES_BUILD)/$$report.classes.txt || { cat $(CLASSES_BUILD)/$$report.classes.txt; exit 1; }; \
	done

early: $(FLOW_BUILD)/3_place.def
	signoff run signoff/fold_engine.toml --early $(FLOW_BUILD)/3_place.def

.DEFAULT_GOAL := $(flow_default_goal)
