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

# Simulation checks
# Netlists run from an unknown state on the kit's cell models, with their
# specify blocks off.
export SIM_TOOL
export SIM_FLAGS := --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4
XCHECK = tools/xcheck.sh
SCAN_SHIFT = tools/scan_shift.sh

# RTL benches that read internal signals
RTL_BENCH = tools/rtl_bench.sh

# Registers of the A1 synthesis netlist named after their spare flops
SPARE_NAMES = python3 tools/name_spare_registers.py
