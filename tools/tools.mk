# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
LEC_TOOL := eqcheck
SIM_TOOL := poppy

# Synthesis
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout
# laypnr runs the flow's OpenROAD scripts as they stand.
PNR = $(PNR_TOOL) -exit

# Equivalence
LEC = tools/eqcheck.sh
