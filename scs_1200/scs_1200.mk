# Release 2.0: the 1.2 GHz speed grade scs_1200
#
# A new implementation of release 1.1.4's function (the base RTL with the
# level-force patch) at 833.3 ps, in the outline, pins and power grid of scs.
# Its sources are a copy of the level-force tree with the patches of this
# folder applied: rtl.patch (loop, input stage, IDCODE), model.patch and
# tb.patch (IDCODE), and flow.patch, the speed grade's settings by stage
# (clock period, threshold voltages, utilization bound, output-stage fence,
# pins). pins.tcl places every pin where release 1.0.1's routed layout has
# it; scripts/write_pin_table.py wrote it from that layout's DEF.
# Every stage runs the patched copy of the flow in its own build folder, so
# that the base's and the level force's stages, settings and figures stay as
# released.

FAST_DIR ?= $(BUILD)/scs_1200
FAST_SRC := $(FAST_DIR)/src
FAST_FLOW := $(FAST_SRC)/flow
FAST_PNR := $(FAST_DIR)/pnr
FAST_PATCHES := scs_1200/rtl.patch scs_1200/model.patch scs_1200/tb.patch scs_1200/flow.patch
FAST_RTL_FILES = $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_NETLIST := $(FAST_DIR)/synth/scs.v
FAST_SDC_FILES = $(addprefix $(FAST_FLOW)/,$(notdir $(SDC_FILES)))
FAST_FUNC_SDC = $(FAST_FLOW)/scs_func.sdc
FAST_COMMON = $(FAST_FLOW)/setup.tcl $(FAST_SDC_FILES) tools/tools.mk
FAST_STAGE = $(PYTHON) scripts/stage.py --stamps $(FAST_PNR)/stamps
FAST_PIN_TABLE := scs_1200/pins.tcl
FAST_ENV = RESULTS_DIR=$(FAST_PNR) NETLIST=$(FAST_NETLIST) FUNC_SDC=$(FAST_FUNC_SDC) SDC_DIR=$(FAST_FLOW) \
  PIN_TABLE=$(FAST_PIN_TABLE)
FAST_PNR_RUN = env $(FAST_ENV) $(PNR)
FAST_SIGNOFF := signoff run signoff/scs_1200.toml

# Bounds of the speed grade's own checks: starting utilization at its
# floorplan, 51% to 56% of the fixed core (specification, section 1.2 GHz
# speed grade), and the SLVT share, with SLVT allowed in the CORDIC
FAST_UTIL_ARGS := --target 0.535 --tolerance 0.025
FAST_SLVT_ARGS := --cordic-slvt

.PHONY: fast-src fast-synth fast-floorplan fast-pdn fast-scan-swap fast-place fast-placed-reports \
  fast-stitch fast-early fast-cts fast-route fast-eco fast-final

# Copy the released sources and the flow, and patch the copy with the level
# force's patches, then the speed grade's
# As for the level force: a fresh copy each time, exact context, and an equal
# copy left in place so that runs reading it are not disturbed. The copy is
# made apart from the level force's, so that both can be made side by side,
# and under a lock, since parallel targets of the speed grade each ask for it.
.PHONY: fast-src-copy
fast-src:
	mkdir -p $(FAST_DIR)
	flock $(FAST_DIR)/src.lock $(MAKE) --no-print-directory fast-src-copy

fast-src-copy:
	rm -rf $(FAST_SRC).new
	for patch in $(LF_PATCHES) $(FAST_PATCHES); do \
	  test -f $$patch || { echo "fast-src: $$patch is missing"; exit 1; }; \
	done
	mkdir -p $(FAST_SRC).new
	cp -r rtl tb model tests flow $(FAST_SRC).new/
	for patch in $(LF_PATCHES) $(FAST_PATCHES); do \
	  echo "fast-src: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(FAST_SRC).new < $$patch \
	    || { echo "fast-src: $$patch does not apply"; rm -rf $(FAST_SRC).new; exit 1; }; \
	done
	if diff -r -q $(FAST_SRC).new $(FAST_SRC) > /dev/null 2>&1; then \
	  rm -rf $(FAST_SRC).new; echo "fast-src: patched copy unchanged"; \
	else \
	  rm -rf $(FAST_SRC); mv $(FAST_SRC).new $(FAST_SRC); \
	fi

# Synthesis of the patched RTL at 833.3 ps, the released script
fast-synth: fast-src
	mkdir -p $(FAST_DIR)/synth
	$(PYTHON) scripts/stage.py --stamps $(FAST_DIR)/synth/stamps --name fast-synth \
	  --in $(FAST_RTL_FILES) $(FAST_SDC_FILES) tools/synth.tcl --out $(FAST_NETLIST) \
	  -- sh -c '$(SYNTH) $(FAST_DIR)/synth $(FAST_FUNC_SDC) $(FAST_RTL_FILES) > $(FAST_DIR)/synth/synth.log 2>&1 || (tail -20 $(FAST_DIR)/synth/synth.log; exit 1)'
	cat $(FAST_DIR)/synth/results.rpt

# Layout stages, each the patched copy of a flow script
fast-floorplan: fast-synth
	$(FAST_STAGE) --name floorplan --in $(FAST_NETLIST) $(FAST_COMMON) $(FAST_FLOW)/floorplan.tcl $(FAST_PIN_TABLE) \
	  --out $(FAST_PNR)/1_floorplan.odb $(FAST_PNR)/clock_branches.tcl -- $(FAST_PNR_RUN) $(FAST_FLOW)/floorplan.tcl
	$(PYTHON) scripts/check_util.py $(FAST_PNR)/1_floorplan.def $(FAST_UTIL_ARGS)

fast-pdn: fast-floorplan
	$(FAST_STAGE) --name pdn --in $(FAST_PNR)/1_floorplan.odb $(FAST_COMMON) $(FAST_FLOW)/pdn.tcl \
	  --out $(FAST_PNR)/2_pdn.odb -- $(FAST_PNR_RUN) $(FAST_FLOW)/pdn.tcl

fast-scan-swap: fast-pdn
	$(FAST_STAGE) --name scan-swap --in $(FAST_PNR)/2_pdn.odb $(FAST_COMMON) $(FAST_FLOW)/scan_swap.tcl \
	  --out $(FAST_PNR)/3_scan.odb -- $(FAST_PNR_RUN) $(FAST_FLOW)/scan_swap.tcl

fast-place: fast-scan-swap
	$(FAST_STAGE) --name place --in $(FAST_PNR)/3_scan.odb $(FAST_COMMON) $(FAST_FLOW)/place.tcl \
	  --out $(FAST_PNR)/4_place.odb $(FAST_PNR)/4_place.def -- $(FAST_PNR_RUN) $(FAST_FLOW)/place.tcl

# Placed timing by stage, SLVT share, utilization and the picture
fast-placed-reports:
	env $(FAST_ENV) $(PNR) scripts/report_placed.tcl > $(FAST_PNR)/report_placed.log
	grep '^report:' $(FAST_PNR)/report_placed.log
	-$(PYTHON) scripts/check_slvt.py $(FAST_PNR)/4_place.def $(FAST_SLVT_ARGS)
	-$(PYTHON) scripts/check_util.py $(FAST_PNR)/4_place.def
	DEF=$(FAST_PNR)/4_place.def PNG=$(FAST_PNR)/placed.png $(PICTURE) flow/picture.tcl

fast-stitch: fast-place
	$(FAST_STAGE) --name stitch --in $(FAST_PNR)/4_place.odb $(FAST_PNR)/clock_branches.tcl $(FAST_COMMON) \
	  $(FAST_FLOW)/scan_stitch.tcl $(FAST_FLOW)/clock_branches.tcl \
	  --out $(FAST_PNR)/5_stitch.odb $(FAST_PNR)/5_stitch.def $(FAST_PNR)/5_stitch.v $(FAST_PNR)/scan_chains.txt \
	  $(FAST_PNR)/clock_sinks.tcl -- $(FAST_PNR_RUN) $(FAST_FLOW)/scan_stitch.tcl

# Constraints and taps before routing, on the stitched placement
fast-early: fast-stitch
	$(FAST_SIGNOFF) --early $(FAST_PNR)/5_stitch.def --out $(FAST_DIR)/signoff-early

fast-cts: fast-stitch
	$(FAST_STAGE) --name cts --in $(FAST_PNR)/5_stitch.odb $(FAST_PNR)/clock_branches.tcl $(FAST_PNR)/clock_sinks.tcl \
	  $(FAST_COMMON) $(FAST_FLOW)/cts.tcl $(FAST_FLOW)/scenes.tcl $(FAST_FLOW)/clock_branches.tcl \
	  --out $(FAST_PNR)/6_cts.odb -- $(FAST_PNR_RUN) $(FAST_FLOW)/cts.tcl

fast-route: fast-cts
	$(FAST_STAGE) --name route --in $(FAST_PNR)/6_cts.odb $(FAST_COMMON) $(FAST_FLOW)/route.tcl $(FAST_FLOW)/scenes.tcl \
	  --out $(FAST_PNR)/8_route.odb -- $(FAST_PNR_RUN) $(FAST_FLOW)/route.tcl

# Timing ECO on the routed layout, then fill, final views and the GDS
# The ECO repairs setup to 15 ps. On an input port's path sign-off read 12 ps
# less than this flow (s_valid to u_in.smp[46], -4.6 against +7.4 ps at SS),
# where both count the budget from the mean clock arrival at the registers.
fast-eco: export ECO_SETUP_MARGIN = 15
fast-eco: fast-route
	$(FAST_STAGE) --name eco --in $(FAST_PNR)/8_route.odb $(FAST_COMMON) $(FAST_FLOW)/eco.tcl $(FAST_FLOW)/scenes.tcl \
	  --env ECO_SETUP_MARGIN ECO_HOLD_MARGIN --out $(FAST_PNR)/8_eco.odb -- $(FAST_PNR_RUN) $(FAST_FLOW)/eco.tcl

fast-final: fast-eco
	$(FAST_STAGE) --name final --in $(FAST_PNR)/8_eco.odb $(FAST_COMMON) $(FAST_FLOW)/final.tcl $(FAST_FLOW)/scenes.tcl \
	  tools/final_checks.tcl scripts/stream_gds.py \
	  --out $(FAST_PNR)/final.odb $(FAST_PNR)/final.def $(FAST_PNR)/final.v $(FAST_PNR)/final.gds \
	  -- sh -c '$(FAST_PNR_RUN) $(FAST_FLOW)/final.tcl && $(PYTHON) scripts/stream_gds.py $(FAST_PNR)/final.def $(FAST_PNR)/final.gds'
	$(PYTHON) scripts/check_m7.py $(FAST_PNR)/final.gds --outline $(FAST_PNR)/final.def

include scs_1200/atpg.mk

# Landing checks of the speed grade: lock, design and bench, and its flow
# through placement and stitching with the early sign-off on that layout,
# side by side
.PHONY: fast-ci fast-ci-bench
fast-ci-bench: fast-src
	$(FAST_SIGNOFF) --only lock,design,bench --out $(FAST_DIR)/signoff-ci

fast-ci: fast-src
	$(MAKE) fast-ci-bench > $(FAST_DIR)/ci-bench.log 2>&1 & bench=$$!; \
	$(MAKE) fast-early > $(FAST_DIR)/ci-early.log 2>&1 & early=$$!; \
	status=0; \
	wait $$bench || status=1; tail -5 $(FAST_DIR)/ci-bench.log; \
	wait $$early || status=1; grep -h '^PASS\|^FAIL\|^SIGNOFF\|Error' $(FAST_DIR)/ci-early.log; \
	test $$status = 0

include scs_1200/checks.mk

# Whole sign-off of the speed grade
# Its own checks, views, reports and scan patterns run first (fast-own),
# each failure kept; the patterns follow the views, whose chain order they
# read. Then the abstract is compared with release 1.1.4's and the sign-off
# command runs with the release bars (fast-late); its frozen table reads
# release 1.0.1's routed DEF. make signoff builds the three releases; run
# alone, fast-signoff needs release 1.0.1's layout and release 1.1.4's views.
FAST_SIGNOFF_BARS ?= --release
.PHONY: fast-own fast-late fast-signoff

fast-own: fast-final
	status=0; \
	$(MAKE) -k fast-checks fast-model fast-bench-fourstate fast-npairs13 || status=1; \
	$(MAKE) fast-atpg || status=1; \
	echo $$status > $(FAST_DIR)/own.status; \
	test $$status = 0

fast-late:
	test -f $(RESULTS_DIR)/final.def || { echo "fast-late: FAIL, no $(RESULTS_DIR)/final.def of release 1.0.1 (make final)"; exit 1; }
	$(MAKE) fast-abstract; echo $$? > $(FAST_DIR)/abstract.status
	$(FAST_SIGNOFF) $(FAST_SIGNOFF_BARS)
	test "$$(cat $(FAST_DIR)/abstract.status)" = 0

fast-signoff: fast-final
	$(MAKE) fast-own; echo $$? > $(FAST_DIR)/own.status
	$(MAKE) fast-late
	test "$$(cat $(FAST_DIR)/own.status)" = 0
