# Reticulum-SCS build

include tools/tools.mk

BUILD := build
SIGNOFF := signoff run signoff/scs.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := flow/scs_func.sdc
NETLIST := $(BUILD)/synth/scs.v
PLACED_DEF := $(BUILD)/pnr/placed.def

export NETLIST FUNC_SDC
export RESULTS_DIR := $(BUILD)/pnr
export THREADS := $(PNR_THREADS)

.PHONY: all ci model vectors bench synth size floorplan place cts route final early signoff versions clean

all: synth

# Reference model and its vectors
model:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_vectors.py

# Testbench on the RTL, every run of design.json
bench:
	$(SIGNOFF) --only design,bench --out $(BUILD)/signoff-bench

# Synthesis at the slow corner, functional constraints
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) flow/scs_clocks.sdc flow/scs_test_port.sdc tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(SYNTH) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	cat $(BUILD)/synth/results.rpt

# Cell counts by unit, from a run that keeps the units apart
size:
	mkdir -p $(BUILD)/synth/units
	SYNTH_KEEP_UNITS=1 $(SYNTH) $(BUILD)/synth/units $(FUNC_SDC) $(RTL_FILES) > $(BUILD)/synth/units/synth.log 2>&1
	$(SIZE_TABLE) $(BUILD)/synth/units/cells.rpt

# Layout stages, each a script of flow/ run by the router
floorplan: $(NETLIST)
	$(PNR) flow/floorplan.tcl

place: floorplan
	$(PNR) flow/place.tcl

cts: place
	$(PNR) flow/cts.tcl

route: cts
	$(PNR) flow/route.tcl

final: route
	$(PNR) flow/final.tcl

# Constraints and taps before routing, on the placed DEF
early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Whole sign-off from a clean build
signoff: final
	$(SIGNOFF)

# Landing checks: lock, design and bench, the model's tests, the flow
# through global placement and the early sign-off on its DEF
ci:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff-ci
	$(PYTHON) -m pytest -q tests
	$(MAKE) early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff-*
