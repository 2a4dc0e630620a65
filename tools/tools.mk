# Reticulum-SCS tools
#
# The Makefile reaches every tool through these names. A change of tool is a
# change of this file and of the scripts beside it.

PYTHON ?= python3

# Synthesis: script, then the output folder, the SDC and the RTL files
SYNTH_TOOL := gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: OpenROAD's command line and Tcl
PNR_TOOL := laypnr
PNR_THREADS ?= 4
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Simulation, four-state
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim

# Equivalence of a netlist with the RTL
EQUIV_TOOL := eqcheck
EQUIV = $(EQUIV_TOOL) --config

# Size table from the cell report of the synthesis run with units kept
SIZE_TABLE = $(PYTHON) tools/unit_counts.py

# Tool versions, for the run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
