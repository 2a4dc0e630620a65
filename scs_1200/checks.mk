# Checks, views and reports of the 1.2 GHz speed grade

# Most targets run a target of the base or of the level force with the speed
# grade's files named on the command line, which reaches every make below.
# Each check reads the layout that FAST_PNR holds, and fast-checks builds it
# first.
FAST_VIEWS_DIR ?= $(FAST_DIR)/views

# Period of clk, for the bench and for the views check
FAST_PERIOD_NS := 0.83333
FAST_PERIOD_PS := 833.33
FAST_BENCH_FILES = $(FAST_RTL_FILES) $(wildcard tb/cells/*.sv) \
  $(FAST_SRC)/tb/scs_tb_pkg.sv $(FAST_SRC)/tb/fakeram_256x128.sv $(FAST_SRC)/tb/scs_tb.sv

.PHONY: fast-model fast-bench-fourstate fast-npairs13 fast-equiv fast-equiv-final fast-fourstate \
  fast-scan fast-skew fast-util fast-floorplan-check fast-views fast-views-check fast-abstract-check \
  fast-abstract-check-bad fast-reports fast-scan-out fast-checks

# Patched model's tests
fast-model: fast-src
	cd $(FAST_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

# Every bench run of the level force, on this grade's RTL and bench at its period
fast-bench-fourstate: fast-src
	$(MAKE) bench-fourstate BENCH_RUNS="$(LF_BENCH_RUNS)" BENCH_FILES="$(FAST_BENCH_FILES)" \
	  BENCH_OUT=$(FAST_DIR)/bench-fourstate BENCH_PERIOD_NS=$(FAST_PERIOD_NS)

# Force runs at NPAIRS 13
# The level force's RTL and bench files are replaced by this grade's in the
# make below, so that its target takes the package copy and the bench from
# here.
fast-npairs13: fast-src
	$(MAKE) level-force-npairs13 LF_NPAIRS13_DIR=$(FAST_DIR)/npairs13 LF_NPAIRS13_RTL=$(FAST_SRC)/rtl \
	  LF_RTL_FILES="$(FAST_RTL_FILES)" LF_BENCH_FILES="$(FAST_BENCH_FILES)" LF_NPAIRS13_PERIOD_NS=$(FAST_PERIOD_NS)

# Equivalence with the speed grade's RTL, scan held off
fast-equiv: fast-synth
	$(EQUIV_SCRIPT) --out $(FAST_DIR)/equiv --netlist $(FAST_NETLIST) $(FAST_FUNC_SDC) $(FAST_RTL_FILES)

# Final netlist, with the reference and stages of fast-equiv
fast-equiv-final: fast-equiv
	$(EQUIV_SCRIPT) --out $(FAST_DIR)/equiv-final --reuse $(FAST_DIR)/equiv --candidate $(FAST_PNR)/final.v \
	  $(FAST_FUNC_SDC) $(FAST_RTL_FILES)

# No control output unknown after reset, on the RTL and the synthesized netlist
fast-fourstate: fast-synth
	mkdir -p $(FAST_DIR)/fourstate
	$(CELL_MODELS) $(FAST_DIR)/fourstate/cells.v > $(FAST_DIR)/fourstate/models.log 2>&1
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(FAST_DIR)/fourstate --name rtl $(FAST_RTL_FILES)
	$(PYTHON) tests/fourstate.py --sim "$(SIM_FOURSTATE)" --out $(FAST_DIR)/fourstate --name netlist \
	  --models $(FAST_DIR)/fourstate/cells.v $(FAST_NETLIST)

# Chains and a flush of every chain, on the final layout and netlist
fast-scan:
	$(MAKE) scan-final RESULTS_DIR=$(FAST_PNR)

# Skew at SS, TT and FF within the specification's 80 ps
fast-skew:
	$(MAKE) skew RESULTS_DIR=$(FAST_PNR)

# Starting utilization at the floorplan, in the speed grade's bounds
fast-util:
	$(MAKE) util-check RESULTS_DIR=$(FAST_PNR) UTIL_ARGS="$(FAST_UTIL_ARGS)"

# Pins, macros and M7 reservation, and the SLVT share with SLVT in the CORDIC
fast-floorplan-check:
	$(MAKE) floorplan-check slvt-check RESULTS_DIR=$(FAST_PNR) SLVT_ARGS="$(FAST_SLVT_ARGS)"

# Hand-off views, by the patched views script with this grade's constraints
# The test-port files carry release 2.0's IDCODE and the 1.2 GHz core clock.
FAST_TEST_PORT_ARGS = --package $(FAST_SRC)/rtl/scs_pkg.sv --tap $(FAST_SRC)/rtl/scs_tap.sv --release 2.0 \
  --clk-ghz 1.2
FAST_VIEWS = RESULTS_DIR=$(FAST_PNR) VIEWS_DIR=$(FAST_VIEWS_DIR) TEST_PORT_ARGS="$(FAST_TEST_PORT_ARGS)"

fast-views: fast-src
	$(MAKE) views-write $(FAST_VIEWS) VIEWS_SCRIPT=$(FAST_FLOW)/views.tcl

# Views read back at this grade's period, and the SVF replayed on the final
# netlist into a folder of its own
fast-views-check: fast-views
	$(MAKE) views-check $(FAST_VIEWS) VIEWS_CLK_PERIOD=$(FAST_PERIOD_PS) SVF_OUT=$(FAST_DIR)/svf_replay

# Footprint and pins against release 1.1.4's abstract
fast-abstract-check: fast-views
	$(PYTHON) scripts/compare_abstract.py $(LF_VIEWS_DIR)/scs.lef $(FAST_VIEWS_DIR)/scs.lef

# Comparison with a spoilt copy of release 1.1.4's abstract
# The copy has s_data[0] one M4 track (0.048 um) higher on the west edge and
# no tst_si[3], and the comparison must list exactly those, while the
# abstract against itself must pass.
FAST_ABSTRACT_BAD := $(FAST_DIR)/abstract-bad
FAST_ABSTRACT_MOVED := s_data[0]
FAST_ABSTRACT_STEP := 0.048
FAST_ABSTRACT_DROPPED := tst_si[3]

fast-abstract-check-bad:
	test -f $(LF_VIEWS_DIR)/scs.lef || { echo "fast-abstract-check-bad: FAIL, no $(LF_VIEWS_DIR)/scs.lef (make level-force-views)"; exit 1; }
	mkdir -p $(FAST_ABSTRACT_BAD)

	# Compare the abstract with itself
	$(PYTHON) scripts/compare_abstract.py $(LF_VIEWS_DIR)/scs.lef $(LF_VIEWS_DIR)/scs.lef > $(FAST_ABSTRACT_BAD)/same.log 2>&1 \
	  || { cat $(FAST_ABSTRACT_BAD)/same.log; echo "fast-abstract-check-bad: FAIL, the abstract differs from itself"; exit 1; }

	# Move one pin and leave out another
	awk -v moved='$(FAST_ABSTRACT_MOVED)' -v step=$(FAST_ABSTRACT_STEP) -v dropped='$(FAST_ABSTRACT_DROPPED)' ' \
	  $$1 == "PIN" { pin = $$2 } \
	  pin == dropped { if ($$1 == "END" && $$2 == pin) pin = ""; next } \
	  pin == moved && $$1 == "RECT" { $$3 += step; $$5 += step } \
	  $$1 == "END" && $$2 == pin { pin = "" } \
	  { print }' $(LF_VIEWS_DIR)/scs.lef > $(FAST_ABSTRACT_BAD)/scs.lef
	diff $(LF_VIEWS_DIR)/scs.lef $(FAST_ABSTRACT_BAD)/scs.lef | grep '^[<>] *\(PIN\|RECT\)' || true

	# Compare, which must fail on both pins and on nothing else
	status=0; \
	$(PYTHON) scripts/compare_abstract.py $(LF_VIEWS_DIR)/scs.lef $(FAST_ABSTRACT_BAD)/scs.lef > $(FAST_ABSTRACT_BAD)/compare.log 2>&1 || status=$$?; \
	grep '^compare_abstract: FAIL' $(FAST_ABSTRACT_BAD)/compare.log; \
	if [ $$status -eq 1 ] && grep -qF 'FAIL pin $(FAST_ABSTRACT_DROPPED) of the reference is missing' $(FAST_ABSTRACT_BAD)/compare.log \
	  && test "$$(grep -cF 'FAIL pin $(FAST_ABSTRACT_MOVED): RECT M4' $(FAST_ABSTRACT_BAD)/compare.log)" = 2 \
	  && grep -q '^compare_abstract: FAIL, 3 differences$$' $(FAST_ABSTRACT_BAD)/compare.log; then \
	  echo "fast-abstract-check-bad: PASS, the comparison fails on the moved and the missing pin (exit $$status)"; \
	else \
	  echo "fast-abstract-check-bad: FAIL, the comparison did not fail on exactly the spoilt pins (exit $$status)"; exit 1; \
	fi

# TCK-to-TDO delay, SRAM pin slack under this grade's constraints, and the
# picture of the final layout
fast-reports: fast-src
	TDO_DB=$(FAST_PNR)/final.odb $(MAKE) tdo
	$(MAKE) sram-pins SRAM_DB=$(FAST_PNR)/final.odb SDC_DIR=$(FAST_FLOW)
	$(MAKE) picture PICTURE_DEF=$(FAST_PNR)/final.def PICTURE_PNG=$(FAST_PNR)/layout.png

# Scan-enable to scan-out paths under this grade's copy of the shift
# constraints
fast-scan-out: fast-src
	$(MAKE) scan-out SCAN_OUT_DB=$(FAST_PNR)/final.odb SCAN_OUT_SDC=$(FAST_FLOW)/scs_shift.sdc

# Every check, view and report on the final layout, each run whatever the
# others gave; the abstract's comparison with release 1.1.4's runs apart
# (fast-abstract), since it needs that release's views
fast-checks: fast-final
	$(MAKE) -k fast-equiv fast-equiv-final fast-fourstate fast-scan fast-skew fast-util fast-floorplan-check \
	  fast-views fast-views-check fast-reports fast-scan-out

.PHONY: fast-abstract
fast-abstract:
	$(MAKE) -k fast-abstract-check fast-abstract-check-bad
