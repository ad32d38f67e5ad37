# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
LEC_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout
# laypnr runs the flow's OpenROAD scripts as they stand. Its own commands
# live in the hook files below, which the flow sources where they exist.
PNR = $(PNR_TOOL) -exit
export PNR_HOOKS := $(CURDIR)/tools/hooks

# Equivalence
LEC = tools/eqcheck.sh
