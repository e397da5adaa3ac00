# synthesis, place and route, simulation and equivalence, as the Makefile calls them

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# $(call synth_run,TOP,SDC,OUT_DIR,RTL_FILES)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4)

# $(call pnr_run,LOG,SCRIPT); the hooks hold the tool's own settings, and are inputs of the stages that call them
PNR_HOOKS := tools/pnr_hooks.tcl
pnr_run = FLOW_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -no_splash -exit -threads $(THREADS) -log $(1) $(2)

include tools/equiv.mk

# the tools named above must be installed; the include leaves the Makefile's default goal as it was
tools_goal := $(.DEFAULT_GOAL)

tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.DEFAULT_GOAL := $(tools_goal)
