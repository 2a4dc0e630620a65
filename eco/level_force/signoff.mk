# Level force ECO, checks, views and sign-off

LF_SIGNOFF := signoff run signoff/scs_level_force.toml
LF_VIEWS_DIR := $(LF_DIR)/views
LF_VIEWS = RESULTS_DIR=$(LF_PNR) VIEWS_DIR=$(LF_VIEWS_DIR) NETLIST=$(LF_NETLIST)
LF_BENCH_RUNS := workload packets,reset corners random,force_random force tap bist bist_fault reset_alone reset_both
LF_BENCH_FILES = $(addprefix $(LF_SRC)/,$(RTL_FILES)) $(wildcard tb/cells/*.sv) \
  $(LF_SRC)/tb/scs_tb_pkg.sv $(LF_SRC)/tb/fakeram_256x128.sv $(LF_SRC)/tb/scs_tb.sv

.PHONY: level-force-ci level-force-model level-force-bench-fourstate level-force-npairs13 \
  level-force-equiv-final level-force-fourstate level-force-checks level-force-views \
  level-force-views-check level-force-reports level-force-signoff

# Landing checks of the patched design: lock, design, bench, coverage and
# mutants, the patched model's tests, the force runs at NPAIRS 13, and the
# patched netlist's equivalence
level-force-ci: level-force-src
	$(LF_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(LF_DIR)/signoff-ci
	$(MAKE) level-force-model
	$(MAKE) level-force-npairs13
	$(MAKE) level-force-equiv

level-force-model: level-force-src
	cd $(LF_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

# Every bench run of the patched design in the four-state simulator
level-force-bench-fourstate: level-force-src
	mkdir -p $(LF_DIR)/bench-fourstate
	for run in $(LF_BENCH_RUNS); do \
	  $(SIM) $(LF_BENCH_FILES) --top scs_tb +test=$$run +period_ns=0.88889 > $(LF_DIR)/bench-fourstate/$$run.log 2>&1; \
	  tail -1 $(LF_DIR)/bench-fourstate/$$run.log | grep -q '^BENCH PASS' || { echo "level-force-bench-fourstate: $$run FAIL"; exit 1; }; \
	  echo "level-force-bench-fourstate: $$run PASS"; \
	done

# Force runs of the patched RTL at NPAIRS 13, in the four-state simulator
# NPAIRS is a parameter of the package, which no simulator overrides from
# outside, so the run takes a copy of the patched package with NPAIRS 13.
# LF_NPAIRS13_RTL and LF_NPAIRS13_CASES can name other copies for a run that
# must fail.
LF_NPAIRS13_DIR := $(LF_DIR)/npairs13
LF_NPAIRS13_RUNS := force force_random
LF_NPAIRS13_RTL ?= $(LF_SRC)/rtl
LF_NPAIRS13_CASES ?= tests/cases
LF_NPAIRS13_PERIOD_NS ?= 0.88889
LF_NPAIRS13_FILES = $(LF_NPAIRS13_DIR)/scs_pkg.sv \
  $(addprefix $(LF_NPAIRS13_RTL)/,$(notdir $(filter-out rtl/scs_pkg.sv,$(RTL_FILES)))) \
  $(filter-out $(LF_RTL_FILES),$(LF_BENCH_FILES))

level-force-npairs13: level-force-src
	mkdir -p $(LF_NPAIRS13_DIR)
	sed 's/parameter int NPAIRS = 16;/parameter int NPAIRS = 13;/' $(LF_NPAIRS13_RTL)/scs_pkg.sv > $(LF_NPAIRS13_DIR)/scs_pkg.sv
	grep -q 'parameter int NPAIRS = 13;' $(LF_NPAIRS13_DIR)/scs_pkg.sv || { echo "level-force-npairs13: NPAIRS not set"; exit 1; }
	for run in $(LF_NPAIRS13_RUNS); do \
	  $(SIM) $(LF_NPAIRS13_FILES) --top scs_tb +test=$$run +cases=$(LF_NPAIRS13_CASES) \
	    +force_cases=level_force/npairs13 +period_ns=$(LF_NPAIRS13_PERIOD_NS) > $(LF_NPAIRS13_DIR)/$$run.log 2>&1; \
	  grep -q 'made for NPAIRS 13' $(LF_NPAIRS13_DIR)/$$run.log || { echo "level-force-npairs13: $$run played no NPAIRS 13 vectors"; exit 1; }; \
	  tail -1 $(LF_NPAIRS13_DIR)/$$run.log | grep -q '^BENCH PASS' || { grep -m 3 'ERROR\|MISMATCH' $(LF_NPAIRS13_DIR)/$$run.log; echo "level-force-npairs13: $$run FAIL"; exit 1; }; \
	  echo "level-force-npairs13: $$run PASS, $$(grep '^run .* errors' $(LF_NPAIRS13_DIR)/$$run.log)"; \
	done

# Equivalence of the ECO's final netlist with the patched RTL, scan held off
# It reuses the reference and the stages of the patched synthesis.
level-force-equiv-final: level-force-equiv level-force-layout
	$(EQUIV_SCRIPT) --out $(LF_DIR)/equiv-final --reuse $(LF_DIR)/equiv --candidate $(LF_PNR)/final.v \
	  $(FUNC_SDC) $(addprefix $(LF_SRC)/,$(RTL_FILES))

# No control output unknown after reset, on the patched RTL and netlist
level-force-fourstate: level-force-synth
	mkdir -p $(LF_DIR)/fourstate
	$(CELL_MODELS) $(LF_DIR)/fourstate/cells.v > $(LF_DIR)/fourstate/models.log 2>&1
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(LF_DIR)/fourstate --name rtl $(addprefix $(LF_SRC)/,$(RTL_FILES))
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(LF_DIR)/fourstate --name netlist --models $(LF_DIR)/fourstate/cells.v $(LF_NETLIST)

# The project's own checks on the ECO's final layout
# Each names the ECO's files itself, so that no base stage is redone in the
# ECO's folder.
level-force-checks: level-force-layout
	$(MAKE) -k level-force-scan level-force-equiv-final level-force-fourstate level-force-skew level-force-floorplan \
	  level-force-scan-out

.PHONY: level-force-skew level-force-floorplan level-force-model-arcs level-force-scan-out
# Scan-enable to scan-out paths of the ECO under the shift constraints' bound
level-force-scan-out:
	$(MAKE) scan-out SCAN_OUT_DB=$(LF_PNR)/final.odb

# Skew of the ECO at each corner, within the base's own at that corner
level-force-skew:
	mkdir -p $(LF_DIR)/skew
	for corner in SS TT FF; do \
	  SKEW_DB=$(LF_BASE_DIR)/final.odb SKEW_CORNER=$$corner $(PNR) scripts/check_skew.tcl > $(LF_DIR)/skew/base_$$corner.log 2>&1 || exit 1; \
	  limit=$$(sed -n 's/^check_skew: PASS, skew \([0-9.]*\) ps.*/\1/p' $(LF_DIR)/skew/base_$$corner.log); \
	  test -n "$$limit" || { echo "level-force-skew: FAIL, no skew of the base at $$corner"; exit 1; }; \
	  SKEW_DB=$(LF_PNR)/final.odb SKEW_CORNER=$$corner SKEW_LIMIT=$$limit $(PNR) scripts/check_skew.tcl \
	    > $(LF_DIR)/skew/eco_$$corner.log 2>&1; status=$$?; \
	  grep -h '^check_skew: [PF]' $(LF_DIR)/skew/base_$$corner.log $(LF_DIR)/skew/eco_$$corner.log; \
	  test $$status = 0 || exit 1; \
	done

level-force-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(LF_PNR)/final.def
	$(PYTHON) scripts/check_slvt.py $(LF_PNR)/final.def

# Hand-off views of the ECO, with the patched package and test access port
# and the IDCODE of release 1.1.2, which release 1.1.1 shares
LF_TEST_PORT_ARGS = --package $(LF_SRC)/rtl/scs_pkg.sv --tap $(LF_SRC)/rtl/scs_tap.sv --release 1.1.2

level-force-views: level-force-layout
	$(MAKE) views-write $(LF_VIEWS) TEST_PORT_ARGS="$(LF_TEST_PORT_ARGS)"

# Views read back, the test-port files with the same IDCODE, and the SVF
# replayed on the ECO's final netlist
level-force-views-check: level-force-views
	$(MAKE) views-check $(LF_VIEWS) TEST_PORT_ARGS="$(LF_TEST_PORT_ARGS)"

# The resets' arcs in the ECO's timing models against the base's, every
# corner and both modes; the base's views are written first where they are
# missing
# The shift models' rst_n setup arcs are the worst over every endpoint of
# the reset, to which the patch adds some, so they are held to rst_n's shift
# budget in the shift constraints instead of the 1 ps band.
LF_MODEL_PINS := rst_n tst_trst_n
LF_MODEL_BUDGET_PINS := rst_n

level-force-model-arcs: level-force-views
	test -f $(VIEWS_DIR)/scs_shift_FF.lib || $(MAKE) views
	$(PYTHON) scripts/compare_model_arcs.py --base $(VIEWS_DIR) --eco $(LF_VIEWS_DIR) --pins $(LF_MODEL_PINS) --limit-ps 1.0 \
	  --shift-sdc flow/scs_shift.sdc --budget-pins $(LF_MODEL_BUDGET_PINS)

# TCK-to-TDO delay, SRAM pin slack and the picture of the ECO's layout
level-force-reports: level-force-layout
	TDO_DB=$(LF_PNR)/final.odb $(MAKE) tdo
	$(MAKE) sram-pins SRAM_DB=$(LF_PNR)/final.odb
	$(MAKE) picture PICTURE_DEF=$(LF_PNR)/final.def PICTURE_PNG=$(LF_PNR)/layout.png

# Whole sign-off of the ECO: own checks, views, reports and the scan
# patterns first, each failure kept, then the sign-off command in any case
# The ECO's layout is the hand-off, so its sign-off runs with the release
# bars, with nothing open; LF_SIGNOFF_BARS= gives a plain run.
LF_SIGNOFF_BARS ?= --release

level-force-signoff: level-force-layout
	$(MAKE) -k level-force-checks level-force-views-check level-force-model-arcs level-force-reports \
	  level-force-clock-report level-force-sync-check-bad level-force-bench-fourstate level-force-atpg; \
	  echo $$? > $(LF_DIR)/checks.status
	$(LF_SIGNOFF) $(LF_SIGNOFF_BARS)
	test "$$(cat $(LF_DIR)/checks.status)" = 0
