ifndef TOOLS_MK_INCLUDED
include tools/tools.mk
endif
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
NUM_LANES ?= 4
SYNTH_BUILD := build/synth
FLOW_BUILD := build/flow

export FLOW_HOME
export FLOW_BUILD
export FLOW_THREADS := $(THREADS)
export SYNTH_NETLIST := $(SYNTH_BUILD)/fold_engine.v

# floorplan
export FLOORPLAN_UTILIZATION := 62
export FLOORPLAN_CHANNEL := 15
export MACRO_HALO := 2
export TAP_DISTANCE := 25

# power grid, whose M6 straps the west pins avoid
export GRID_M6_WIDTH := 0.288
export GRID_M6_SPACING := 0.096
export GRID_M6_PITCH := 10.8
export GRID_M6_OFFSET := 2.7

# placement
export PLACE_DENSITY := 0.65

RTL_FILES := rtl/fold_pkg.sv $(filter-out rtl/fold_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SETTINGS := $(THREADS) $(FLOORPLAN_UTILIZATION) $(FLOORPLAN_CHANNEL) $(MACRO_HALO) $(TAP_DISTANCE) \
    $(GRID_M6_WIDTH) $(GRID_M6_SPACING) $(GRID_M6_PITCH) $(GRID_M6_OFFSET)

# A stage reruns when the content of its inputs or settings changes. Its hash
# file is rewritten only then, so its date moves only then.
define content_hash
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TIMED = /usr/bin/time -f '$(1) %e s %M kB' -a -o $(FLOW_BUILD)/runtime.txt

.PHONY: synth floorplan place early check-floorplan
.PHONY: FORCE
FORCE:

# synthesis
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl
synth: $(SYNTH_NETLIST)

$(SYNTH_BUILD)/synth.hash: FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(THREADS) $(NUM_LANES))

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
PLACE_INPUTS := $(FLOW_BUILD)/2_3_pdn.odb constraints/func.sdc flow/libs.tcl flow/place.tcl flow/stitch.tcl flow/report.tcl
place: $(FLOW_BUILD)/3_place.def

$(FLOW_BUILD)/place.hash: FORCE $(FLOW_BUILD)/2_3_pdn.odb
	$(call content_hash,$(PLACE_INPUTS),$(FLOW_SETTINGS) $(PLACE_DENSITY))

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/place.hash
	$(call TIMED,place) $(PNR_RUN) flow/place.tcl > $(FLOW_BUILD)/3_place.log 2>&1

# checks on the placed design
check-floorplan: $(FLOW_BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.def

early: $(FLOW_BUILD)/3_place.def
	signoff run signoff/fold_engine.toml --early $(FLOW_BUILD)/3_place.def

.DEFAULT_GOAL := $(flow_default_goal)
