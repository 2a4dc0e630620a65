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
PNR_THREADS := 8
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Checks of the router's own, which the final stage sources
export PNR_FINAL_HOOK := tools/final_checks.tcl

# Simulation, four-state
SIM_TOOL := poppy
SIM = $(SIM_TOOL) sim

# Four-state runs without cell delays, and the cell models for netlists
SIM_FOURSTATE = $(SIM) -nospecify --threads 4
CELL_MODELS = $(SYNTH_TOOL) tools/cell_models.tcl

# Equivalence of the synthesized netlist with the RTL, scan held off
EQUIV_SCRIPT = $(PYTHON) tools/equiv.py

# Equivalence of a netlist with the RTL
EQUIV_TOOL := eqcheck
EQUIV = $(EQUIV_TOOL) --config

# Size table from the cell report of the synthesis run with units kept
SIZE_TABLE = $(PYTHON) tools/unit_counts.py

# Tool versions, for the run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
