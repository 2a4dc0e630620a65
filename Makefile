# Reticulum-SCS build

include tools/tools.mk
include tools/atpg.mk

BUILD := build
SIGNOFF := signoff run signoff/scs.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := flow/scs_func.sdc
NETLIST := $(BUILD)/synth/scs.v
PLACED_DEF = $(RESULTS_DIR)/5_stitch.def

export NETLIST FUNC_SDC
export RESULTS_DIR := $(BUILD)/pnr
export THREADS := $(PNR_THREADS)

.PHONY: all ci model vectors bench bench-fourstate synth size floorplan pdn scan-swap place placed-reports stitch cts route eco final skew scan-check scan-flush checks scan-final util-check floorplan-check slvt-check early equiv fourstate signoff versions clean

all: synth

# Reference model and its vectors
model:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_vectors.py

# Testbench on the RTL, every run of design.json
bench:
	$(SIGNOFF) --only design,bench --out $(BUILD)/signoff-bench

# Stages run through scripts/stage.py, which redoes a stage only when the
# content of its inputs or its command changed, never for a file's date
R := $(RESULTS_DIR)
STAGE = $(PYTHON) scripts/stage.py --stamps $(R)/stamps
SDC_FILES := $(wildcard flow/scs_*.sdc)
FLOW_COMMON := flow/setup.tcl $(SDC_FILES) tools/tools.mk

# Every bench run in the four-state simulator, with the kit cells' models of
# the testbench
BENCH_RUNS := workload packets corners reset random tap bist bist_fault reset_alone reset_both
BENCH_FILES := $(RTL_FILES) $(wildcard tb/cells/*.sv) tb/scs_tb_pkg.sv tb/fakeram_256x128.sv tb/scs_tb.sv
BENCH_OUT ?= $(BUILD)/bench-fourstate
BENCH_PERIOD_NS ?= 0.88889

bench-fourstate:
	mkdir -p $(BENCH_OUT)
	for run in $(BENCH_RUNS); do \
	  $(SIM) $(BENCH_FILES) --top scs_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/$$run.log 2>&1; \
	  tail -1 $(BENCH_OUT)/$$run.log | grep -q '^BENCH PASS' || { echo "bench-fourstate: $$run FAIL"; exit 1; }; \
	  echo "bench-fourstate: $$run PASS"; \
	done

# Synthesis at the slow corner, functional constraints
# The netlist's folder takes the reports, so that NETLIST=build/synth-x/scs.v
# gives a run apart from the main one
SYNTH_DIR = $(patsubst %/,%,$(dir $(NETLIST)))

synth:
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) scripts/stage.py --stamps $(SYNTH_DIR)/stamps --name synth --in $(RTL_FILES) $(SDC_FILES) tools/synth.tcl --out $(NETLIST) \
	  -- sh -c '$(SYNTH) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)'
	cat $(SYNTH_DIR)/results.rpt

# Cell counts by unit; synthesis keeps the units apart
size: synth
	$(SIZE_TABLE) $(SYNTH_DIR)/cells.rpt

# Layout stages, each a script of flow/ run by the router
floorplan: synth
	$(STAGE) --name floorplan --in $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl \
	  --out $(R)/1_floorplan.odb $(R)/clock_branches.tcl -- $(PNR) flow/floorplan.tcl

# Power grid, then the scan flip-flops swapped in
pdn: floorplan
	$(STAGE) --name pdn --in $(R)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl \
	  --out $(R)/2_pdn.odb -- $(PNR) flow/pdn.tcl

scan-swap: pdn
	$(STAGE) --name scan-swap --in $(R)/2_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl \
	  --out $(R)/3_scan.odb -- $(PNR) flow/scan_swap.tcl

place: scan-swap
	$(STAGE) --name place --in $(R)/3_scan.odb $(FLOW_COMMON) flow/place.tcl flow/cordic_lvt.tcl \
	  --out $(R)/4_place.odb $(R)/4_place.def -- $(PNR) flow/place.tcl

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
	$(STAGE) --name stitch --in $(R)/4_place.odb $(R)/clock_branches.tcl $(FLOW_COMMON) \
	  flow/scan_stitch.tcl flow/clock_branches.tcl \
	  --out $(R)/5_stitch.odb $(R)/5_stitch.def $(R)/5_stitch.v $(R)/scan_chains.txt $(R)/clock_sinks.tcl \
	  -- $(PNR) flow/scan_stitch.tcl

cts: stitch
	$(STAGE) --name cts --in $(R)/5_stitch.odb $(R)/clock_branches.tcl $(R)/clock_sinks.tcl $(FLOW_COMMON) \
	  flow/cts.tcl flow/scenes.tcl flow/clock_branches.tcl flow/cordic_lvt.tcl \
	  --out $(R)/6_cts.odb -- $(PNR) flow/cts.tcl

route: cts
	$(STAGE) --name route --in $(R)/6_cts.odb $(FLOW_COMMON) flow/route.tcl flow/scenes.tcl \
	  --out $(R)/8_route.odb -- $(PNR) flow/route.tcl

# Timing ECO on the routed design, then fill, final views and the GDS
eco: route
	$(STAGE) --name eco --in $(R)/8_route.odb $(FLOW_COMMON) flow/eco.tcl flow/scenes.tcl \
	  --env ECO_SETUP_MARGIN ECO_HOLD_MARGIN --out $(R)/8_eco.odb -- $(PNR) flow/eco.tcl

final: eco
	$(STAGE) --name final --in $(R)/8_eco.odb $(FLOW_COMMON) flow/final.tcl flow/scenes.tcl \
	  tools/final_checks.tcl scripts/stream_gds.py \
	  --out $(R)/final.odb $(R)/final.def $(R)/final.v $(R)/final.gds \
	  -- sh -c '$(PNR) flow/final.tcl && $(PYTHON) scripts/stream_gds.py $(R)/final.def $(R)/final.gds'
	$(PYTHON) scripts/check_m7.py $(RESULTS_DIR)/final.gds --outline $(RESULTS_DIR)/final.def

# Hand-off views of the final layout: abstract, netlist, parasitics and
# constraints in one session, each corner's functional and shift timing
# model in a session of its own, the GDS, the chain order traced in the final
# netlist, and the test-port description with its SVF sequence
.PHONY: views views-write views-check svf-replay
VIEWS_DIR ?= $(BUILD)/views
VIEWS = VIEWS_DIR=$(VIEWS_DIR)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

views: final
	$(MAKE) views-write

# The views of whatever final layout RESULTS_DIR holds
# TEST_PORT_ARGS names the package and test access port of a patched copy,
# and VIEWS_SCRIPT its views script.
TEST_PORT_ARGS ?=
VIEWS_SCRIPT ?= flow/views.tcl

views-write:
	$(VIEWS) $(PNR) $(VIEWS_SCRIPT)
	$(VIEWS) VIEWS_CORNER=SS VIEWS_MODE=func $(PNR) $(VIEWS_SCRIPT)
	$(VIEWS) VIEWS_CORNER=TT VIEWS_MODE=func $(PNR) $(VIEWS_SCRIPT)
	$(VIEWS) VIEWS_CORNER=FF VIEWS_MODE=func $(PNR) $(VIEWS_SCRIPT)
	$(VIEWS) VIEWS_CORNER=SS VIEWS_MODE=shift $(PNR) $(VIEWS_SCRIPT)
	$(VIEWS) VIEWS_CORNER=TT VIEWS_MODE=shift $(PNR) $(VIEWS_SCRIPT)
	$(VIEWS) VIEWS_CORNER=FF VIEWS_MODE=shift $(PNR) $(VIEWS_SCRIPT)
	cp $(RESULTS_DIR)/final.gds $(VIEWS_DIR)/scs.gds
	$(PYTHON) scripts/write_chain_order.py --netlist $(RESULTS_DIR)/final.v --def $(RESULTS_DIR)/final.def \
	  --branches $(RESULTS_DIR)/clock_branches.tcl --stitched $(RESULTS_DIR)/scan_chains.txt \
	  --out $(VIEWS_DIR)/scs_scan_chains.txt
	$(PYTHON) scripts/write_test_port.py --out $(VIEWS_DIR) $(TEST_PORT_ARGS)

# Views read back: the test-port description and SVF against the interface
# document and the RTL, the abstract against the die and the netlist, then for
# each mode and corner the final database timed flat and the model under a
# small top, compared port by port; then the SVF replay. Every session runs,
# and any failure fails the target.
views-check:
	status=0; \
	$(PYTHON) scripts/write_test_port.py --check --out $(VIEWS_DIR) $(TEST_PORT_ARGS) || status=1; \
	$(VIEWS) VIEWS_CHECK=abstract $(PNR) scripts/check_views.tcl || status=1; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS) VIEWS_CHECK=flat VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(PNR) scripts/check_views.tcl || status=1; \
	    $(VIEWS) VIEWS_CHECK=top VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(PNR) scripts/check_views.tcl || status=1; \
	  done; \
	done; \
	$(MAKE) svf-replay || status=1; \
	exit $$status

# Picture of the final layout for the README: logic cells coloured by
# floorplan unit, the macros, the pin edges and a legend
# The viewer draws highlights only in its window, here on the offscreen
# display. 128 colours keep the file under 300 kB.
.PHONY: picture
PICTURE_DEF ?= $(RESULTS_DIR)/final.def
PICTURE_PNG ?= $(RESULTS_DIR)/layout.png
PICTURE_WIDTH ?= 1000

picture:
	DEF=$(PICTURE_DEF) PNG=$(PICTURE_PNG) WIDTH=$(PICTURE_WIDTH) $(PICTURE) -gui flow/picture_final.tcl
	convert $(PICTURE_PNG) +dither -colors 128 PNG8:$(PICTURE_PNG)
	test $$(wc -c < $(PICTURE_PNG)) -le 300000 || { echo "picture: $(PICTURE_PNG) is over 300 kB"; exit 1; }

# The test-port sequence replayed on the final netlist, the full BIST run
# included, with the kit's cell models and the SRAM model of the testbench
# SVF_REPLAY_ARGS="--plusargs +fault_macro=5 +fault_bit=77 +fault_value=1"
# sticks one SRAM read bit, for a replay that must fail.
SVF_OUT ?= $(BUILD)/svf_replay

svf-replay:
	$(PYTHON) scripts/svf_replay.py --svf $(VIEWS_DIR)/scs_test_port.svf --netlist $(RESULTS_DIR)/final.v \
	  --out $(SVF_OUT) $(SVF_REPLAY_ARGS)

# Clock skew over the clk registers, one session a corner
skew:
	SKEW_DB=$(RESULTS_DIR)/final.odb SKEW_CORNER=SS $(PNR) scripts/check_skew.tcl
	SKEW_DB=$(RESULTS_DIR)/final.odb SKEW_CORNER=TT $(PNR) scripts/check_skew.tcl
	SKEW_DB=$(RESULTS_DIR)/final.odb SKEW_CORNER=FF $(PNR) scripts/check_skew.tcl

# Bump feed points of the routed grid, printed as the TOML lines of [power]
# BUMP_ARGS="--first X Y" moves the bump grid from the die's centre.
.PHONY: bumps tdo
bumps:
	$(PYTHON) scripts/bump_sources.py $(BUMP_ARGS) $(BUILD)/pnr/final.def

# TCK-to-TDO delay of the routed design, one session a corner
tdo:
	TDO_CORNER=SS $(PNR) scripts/report_tdo.tcl
	TDO_CORNER=FF $(PNR) scripts/report_tdo.tcl

# Scan-enable to scan-out paths of the routed design under the shift
# constraints' bound, one session a corner; SCAN_OUT_DB and SCAN_OUT_SDC name
# another final database and its shift constraints
.PHONY: scan-out scan-out-bad
SCAN_OUT_DB ?= $(RESULTS_DIR)/final.odb
SCAN_OUT_SDC ?= flow/scs_shift.sdc

scan-out:
	for corner in SS FF; do \
	  SCAN_OUT_CORNER=$$corner SCAN_OUT_DB=$(SCAN_OUT_DB) SCAN_OUT_SDC=$(SCAN_OUT_SDC) $(PNR) scripts/report_scan_out.tcl \
	    > $(dir $(SCAN_OUT_DB))scan_out_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^report_scan_out:' $(dir $(SCAN_OUT_DB))scan_out_$$corner.log; \
	  test $$status = 0 || exit 1; \
	done

# The same report on two spoilt copies of the shift constraints, which must
# fail: one with a false path in place of the bound, one with the bound cut
# to the two budgets
SCAN_OUT_BAD = $(BUILD)/scan_out_bad
scan-out-bad:
	rm -rf $(SCAN_OUT_BAD) && mkdir -p $(SCAN_OUT_BAD)/false $(SCAN_OUT_BAD)/short
	cp flow/scs_*.sdc $(SCAN_OUT_BAD)/false/
	cp flow/scs_*.sdc $(SCAN_OUT_BAD)/short/
	sed -i 's/^set_max_delay \[expr {5000 + 2000 + 5000}\] \(-from \[get_ports tst_scan_en\]\)/set_false_path \1/' $(SCAN_OUT_BAD)/false/scs_shift.sdc
	sed -i 's/^set_max_delay \[expr {5000 + 2000 + 5000}\] \(-from \[get_ports tst_scan_en\]\)/set_max_delay [expr {5000 + 5000}] \1/' $(SCAN_OUT_BAD)/short/scs_shift.sdc
	for copy in false short; do \
	  grep -q '^set_max_delay \[expr {5000 + 2000 + 5000}\]' $(SCAN_OUT_BAD)/$$copy/scs_shift.sdc && { echo "scan-out-bad: FAIL, the $$copy copy was not spoilt"; exit 1; }; \
	  SCAN_OUT_CORNER=SS SCAN_OUT_DB=$(SCAN_OUT_DB) SCAN_OUT_SDC=$(SCAN_OUT_BAD)/$$copy/scs_shift.sdc $(PNR) scripts/report_scan_out.tcl \
	    > $(SCAN_OUT_BAD)/$$copy.log 2>&1; \
	  status=$$?; \
	  grep '^report_scan_out: SS .*FAIL' $(SCAN_OUT_BAD)/$$copy.log | sed -n '1p;$$p'; \
	  if [ $$status != 0 ] && grep -q '^report_scan_out: SS FAIL, 16 of 16 scan outputs' $(SCAN_OUT_BAD)/$$copy.log; then \
	    echo "scan-out-bad: PASS, the $$copy copy fails on every scan output"; \
	  else \
	    echo "scan-out-bad: FAIL, the $$copy copy did not fail on every scan output (exit $$status)"; exit 1; \
	  fi; \
	done

# Setup and hold slack at the SRAM pins by mode, one session a corner
# SRAM_DB names another final database, such as an ECO's.
.PHONY: sram-pins
SRAM_DB ?= $(RESULTS_DIR)/final.odb
sram-pins:
	for corner in SS TT FF; do \
	  SRAM_CORNER=$$corner SRAM_DB=$(SRAM_DB) $(PNR) scripts/report_sram_pins.tcl > $(dir $(SRAM_DB))sram_pins_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^report_sram_pins:' $(dir $(SRAM_DB))sram_pins_$$corner.log; \
	  test $$status = 0 || exit 1; \
	done

# Scan chain structure and a flush of every chain, on the stitched layout
# SCAN_STAGE=final judges the final layout and netlist
SCAN_STAGE ?= 5_stitch

scan-check:
	$(PYTHON) scripts/check_scan.py --branches $(RESULTS_DIR)/clock_branches.tcl $(RESULTS_DIR)/$(SCAN_STAGE).def

scan-flush:
	$(PYTHON) scripts/scan_flush.py --netlist $(RESULTS_DIR)/$(SCAN_STAGE).v --chains $(RESULTS_DIR)/scan_chains.txt --out $(RESULTS_DIR)/scan

# Constraints and taps before routing, on the placed DEF
early: stitch
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Equivalence of the synthesized netlist with the RTL, scan held off
equiv: synth
	$(EQUIV_SCRIPT) --out $(BUILD)/equiv --netlist $(NETLIST) $(FUNC_SDC) $(RTL_FILES)

# Equivalence of the stitched placement's netlist with the RTL, scan held off
# It reuses the reference and the stages of make equiv.
.PHONY: equiv-stitch
equiv-stitch: equiv stitch
	$(EQUIV_SCRIPT) --out $(BUILD)/equiv-stitch --reuse $(BUILD)/equiv --candidate $(R)/5_stitch.v $(FUNC_SDC) $(RTL_FILES)

# No control output unknown after reset, on the RTL and the synthesized netlist
fourstate: synth
	mkdir -p $(BUILD)/fourstate
	$(CELL_MODELS) $(BUILD)/fourstate/cells.v > $(BUILD)/fourstate/models.log 2>&1
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(BUILD)/fourstate --name rtl $(RTL_FILES)
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(BUILD)/fourstate --name netlist --models $(BUILD)/fourstate/cells.v $(NETLIST)

# Whole sign-off from a clean build
# The project's own checks of what sign-off does not measure, on the final
# layout: skew at each corner, scan structure and flush, utilization at the
# floorplan, SLVT share, the M7 reservation (in final), equivalence of the
# synthesized netlist, the four-state check, and the scan-out bound with its
# spoilt copies
# Each check is a target of its own, so that make -k runs them all.
checks: skew scan-final util-check floorplan-check slvt-check equiv equiv-stitch fourstate scan-out scan-out-bad

scan-final:
	$(MAKE) scan-check scan-flush SCAN_STAGE=final

UTIL_ARGS ?=
SLVT_ARGS ?=

util-check:
	$(PYTHON) scripts/check_util.py $(RESULTS_DIR)/1_floorplan.def $(UTIL_ARGS)

floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS_DIR)/final.def

slvt-check:
	$(PYTHON) scripts/check_slvt.py $(RESULTS_DIR)/final.def $(SLVT_ARGS)

# Whole sign-off of the base (release 1.0.1) from a clean build: the own
# checks and the views run first, each failure is kept, and the sign-off
# command runs in any case
.PHONY: signoff-base
signoff-base: final
	$(MAKE) -k checks views views-check tdo sram-pins picture; echo $$? > $(BUILD)/checks.status
	$(SIGNOFF)
	test "$$(cat $(BUILD)/checks.status)" = 0

# Level-force ECO (release 1.1) on the routed base
include eco/level_force/level_force.mk
include eco/level_force/layout.mk
include eco/level_force/signoff.mk
include eco/level_force/atpg.mk

# The 1.2 GHz speed grade (release 2.0), a new implementation of release
# 1.1.4's function
include scs_1200/scs_1200.mk

# Logic power by class, from sign-off's power report of a layout
# CLASS_DB and CLASS_POWER name another layout and its report.
.PHONY: power-classes
CLASS_DB ?= $(LF_PNR)/final.odb
CLASS_POWER ?= $(BUILD)/signoff/scs_level_force/power/instances.tsv
CLASS_OUT ?= $(LF_DIR)/classes

power-classes:
	mkdir -p $(CLASS_OUT)
	SLACK_DB=$(CLASS_DB) SLACK_OUT=$(CLASS_OUT)/cell_slack.txt $(PNR) scripts/report_cell_slack.tcl \
	  > $(CLASS_OUT)/cell_slack.log 2>&1 || { tail -5 $(CLASS_OUT)/cell_slack.log; exit 1; }
	$(PYTHON) scripts/report_power_classes.py $(CLASS_POWER) $(CLASS_OUT)/cell_slack.txt | tee $(CLASS_OUT)/classes.txt

# Whole sign-off of the three releases: the base, then the ECO on its
# database, and beside them the speed grade's layout and own checks; the
# speed grade's abstract check and sign-off come last, since they read the
# base's layout and the ECO's views, and the sign-off runs alone
# Each part runs to its end whatever the others gave, and its start and end
# times go to signoff-times.txt.
SIGNOFF_TIMES = $(BUILD)/signoff-times.txt
stamp_time = echo "$(1) $$(date -u +%H:%M:%S)" >> $(SIGNOFF_TIMES)

signoff:
	mkdir -p $(FAST_DIR)
	rm -f $(SIGNOFF_TIMES)
	$(call stamp_time,start)
	{ $(MAKE) fast-own > $(FAST_DIR)/own.log 2>&1; echo $$? > $(BUILD)/signoff-fast-own.status; \
	  $(call stamp_time,fast-own-end); } & fast=$$!; \
	$(MAKE) signoff-base; echo $$? > $(BUILD)/signoff-base.status; $(call stamp_time,base-end); \
	$(MAKE) level-force-signoff; echo $$? > $(BUILD)/signoff-level-force.status; $(call stamp_time,level-force-end); \
	wait $$fast; \
	$(MAKE) fast-late; echo $$? > $(BUILD)/signoff-fast-late.status; $(call stamp_time,fast-late-end)
	cat $(SIGNOFF_TIMES)
	test "$$(cat $(BUILD)/signoff-base.status)" = 0
	test "$$(cat $(BUILD)/signoff-level-force.status)" = 0
	test "$$(cat $(BUILD)/signoff-fast-own.status)" = 0
	test "$$(cat $(BUILD)/signoff-fast-late.status)" = 0

# Landing checks: lock, design, bench, coverage and mutants, the model's tests,
# the flow through global placement and stitching, the early sign-off on its
# DEF, the floorplan, utilization and scan targets, and equivalence of the
# synthesized and the stitched netlists with the RTL; the speed grade's own
# beside them
.PHONY: ci-base
ci:
	mkdir -p $(FAST_DIR)
	$(MAKE) fast-ci > $(FAST_DIR)/ci.log 2>&1 & fast=$$!; \
	$(MAKE) ci-base; base=$$?; \
	wait $$fast; status=$$?; \
	echo "ci: speed grade"; grep -v '^make\[' $(FAST_DIR)/ci.log | tail -40; \
	test $$base = 0 && test $$status = 0

ci-base:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(PYTHON) -m pytest -q tests
	$(MAKE) level-force-ci
	$(MAKE) early
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)
	$(PYTHON) scripts/check_util.py $(RESULTS_DIR)/1_floorplan.def
	$(MAKE) scan-check
	$(MAKE) equiv equiv-stitch

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff-*
