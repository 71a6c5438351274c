TOOLS_MK_INCLUDED := 1
tools_default_goal := $(.DEFAULT_GOAL)

# synthesis: OUT_DIR THREADS NUM_LANES SDC FILES..
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route: SCRIPT
PNR_RUN = laypnr -exit

# the router's own commands, sourced by flow/route.tcl
export FLOW_HOOKS := tools/pnr_hooks.tcl

# simulation: FILES.f [model] --top TOP --seed N
SIM_RUN = poppy sim

# equivalence: JOB
EQUIV_RUN = eqcheck --config

# equivalence reference and synthesis stages: OUT_DIR THREADS NUM_LANES SDC FILES..
EQUIV_REF_RUN = gatesyn tools/equiv/reference.tcl

# equivalence job from tools/equiv/job.yaml
EQUIV_JOB = python3 tools/equiv/write_job.py

# exit status of the equivalence check on a netlist that differs
EQUIV_DIFFERS := 1

.PHONY: tool-versions
tool-versions:
	gatesyn --version
	laypnr --version
	poppy --version
	eqcheck --version

.DEFAULT_GOAL := $(tools_default_goal)
