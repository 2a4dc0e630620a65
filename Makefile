# Reticulum-SCS build

include tools/tools.mk

BUILD := build
SIGNOFF := signoff run signoff/scs.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := flow/scs_func.sdc
NETLIST := $(BUILD)/synth/scs.v
PLACED_DEF = $(RESULTS_DIR)/4_place.def

export NETLIST FUNC_SDC
export RESULTS_DIR := $(BUILD)/pnr
export THREADS := $(PNR_THREADS)

.PHONY: all ci model vectors bench synth size floorplan pdn scan-swap place placed-reports stitch cts route eco final skew scan-check scan-flush early equiv fourstate signoff versions clean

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

# The netlist's folder takes the reports, so that NETLIST=build/synth-x/scs.v
# gives a run apart from the main one
SYNTH_DIR = $(patsubst %/,%,$(dir $(NETLIST)))

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) flow/scs_clocks.sdc flow/scs_test_port.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/results.rpt

# Cell counts by unit; synthesis keeps the units apart
size: $(NETLIST)
	$(SIZE_TABLE) $(SYNTH_DIR)/cells.rpt

# Layout stages, each a script of flow/ run by the router
floorplan: $(NETLIST)
	$(PNR) flow/floorplan.tcl

# Power grid, then the scan flip-flops swapped in
pdn: floorplan
	$(PNR) flow/pdn.tcl

scan-swap: pdn
	$(PNR) flow/scan_swap.tcl

place: scan-swap
	$(PNR) flow/place.tcl

# Placed timing by stage, SLVT share by unit, utilization and the picture
# The 52% holds for the floorplan; the placed figure, with scan flip-flops
# and repair buffers, is printed but not judged.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

placed-reports:
	$(PNR) scripts/report_placed.tcl > $(RESULTS_DIR)/report_placed.log
	grep '^report:' $(RESULTS_DIR)/report_placed.log
	$(PYTHON) scripts/check_slvt.py $(RESULTS_DIR)/4_place.def
	$(PYTHON) scripts/check_util.py $(RESULTS_DIR)/1_floorplan.def
	-$(PYTHON) scripts/check_util.py $(RESULTS_DIR)/4_place.def
	DEF=$(RESULTS_DIR)/4_place.def PNG=$(RESULTS_DIR)/placed.png $(PICTURE) flow/picture.tcl

# Scan chains stitched by location, with lockups and the scan-enable tree
stitch: place
	$(PNR) flow/scan_stitch.tcl

cts: stitch
	$(PNR) flow/cts.tcl

route: cts
	$(PNR) flow/route.tcl

# Timing ECO on the routed design, then fill, final views and the GDS
eco: route
	$(PNR) flow/eco.tcl

final: eco
	$(PNR) flow/final.tcl
	$(PYTHON) scripts/stream_gds.py $(BUILD)/pnr/final.def $(BUILD)/pnr/final.gds
	$(PYTHON) scripts/check_m7.py $(BUILD)/pnr/final.gds

# Hand-off views of the final layout: abstract, netlist, parasitics and
# constraints in one session, then each corner's timing model in its own
.PHONY: views views-check
VIEWS = VIEWS_DIR=$(BUILD)/views

views: final
	$(VIEWS) $(PNR) flow/views.tcl
	$(VIEWS) VIEWS_CORNER=SS $(PNR) flow/views.tcl
	$(VIEWS) VIEWS_CORNER=TT $(PNR) flow/views.tcl
	$(VIEWS) VIEWS_CORNER=FF $(PNR) flow/views.tcl
	cp $(RESULTS_DIR)/final.gds $(BUILD)/views/scs.gds

# Views read back under a small top at each corner, and the SS model
# compared port by port with the flat timing of the final database
views-check:
	$(VIEWS) VIEWS_CHECK=flat $(PNR) scripts/check_views.tcl
	$(VIEWS) VIEWS_CORNER=SS $(PNR) scripts/check_views.tcl
	$(VIEWS) VIEWS_CORNER=TT $(PNR) scripts/check_views.tcl
	$(VIEWS) VIEWS_CORNER=FF $(PNR) scripts/check_views.tcl

# Clock skew over the clk registers, one session a corner
skew:
	SKEW_CORNER=SS $(PNR) scripts/check_skew.tcl
	SKEW_CORNER=TT $(PNR) scripts/check_skew.tcl
	SKEW_CORNER=FF $(PNR) scripts/check_skew.tcl

# Bump feed points of the routed grid, printed as the TOML lines of [power]
# BUMP_ARGS="--first X Y" moves the bump grid from the die's centre.
.PHONY: bumps tdo
bumps:
	$(PYTHON) scripts/bump_sources.py $(BUMP_ARGS) $(BUILD)/pnr/final.def

# TCK-to-TDO delay of the routed design, one session a corner
tdo:
	TDO_CORNER=SS $(PNR) scripts/report_tdo.tcl
	TDO_CORNER=FF $(PNR) scripts/report_tdo.tcl

# Scan chain structure and a flush of every chain, on the stitched layout
scan-check:
	$(PYTHON) scripts/check_scan.py --branches $(RESULTS_DIR)/clock_branches.tcl $(RESULTS_DIR)/5_stitch.def

scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(BUILD)/pnr/5_stitch.v --chains $(BUILD)/pnr/scan_chains.txt --out $(BUILD)/scan

# Constraints and taps before routing, on the placed DEF
early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Equivalence of the synthesized netlist with the RTL, scan held off
equiv: $(NETLIST)
	$(EQUIV_SCRIPT) --out $(BUILD)/equiv --netlist $(NETLIST) $(FUNC_SDC) $(RTL_FILES)

# No control output unknown after reset, on the RTL and the synthesized netlist
fourstate: $(NETLIST)
	mkdir -p $(BUILD)/fourstate
	$(CELL_MODELS) $(BUILD)/fourstate/cells.v > $(BUILD)/fourstate/models.log 2>&1
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(BUILD)/fourstate --name rtl $(RTL_FILES)
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(BUILD)/fourstate --name netlist --models $(BUILD)/fourstate/cells.v $(NETLIST)

# Whole sign-off from a clean build
signoff: final
	$(SIGNOFF)

# Landing checks: lock, design, bench, coverage and mutants, the model's tests, the flow
# through global placement and the early sign-off on its DEF
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(PYTHON) -m pytest -q tests
	$(MAKE) early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff-*
