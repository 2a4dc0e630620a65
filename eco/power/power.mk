# Power recovery (release 1.2) on the routed release 1.1.2

PR_DIR := $(BUILD)/power
PR_PNR := $(PR_DIR)/pnr
PR_BASE_DIR := $(LF_PNR)
PR_BASE_DB := $(PR_BASE_DIR)/final.odb
PR_STAGE = $(PYTHON) scripts/stage.py --stamps $(PR_PNR)/stamps
PR_SIGNOFF := signoff run signoff/scs_power.toml
PR_VIEWS_DIR := $(PR_DIR)/views
PR_VIEWS = RESULTS_DIR=$(PR_PNR) VIEWS_DIR=$(PR_VIEWS_DIR) NETLIST=$(LF_NETLIST)
# The patched package and test access port of release 1.1.2; the IDCODE
# stays, since the function is the same
PR_TEST_PORT_ARGS = --package $(LF_SRC)/rtl/scs_pkg.sv --tap $(LF_SRC)/rtl/scs_tap.sv --release 1.2

.PHONY: power-layout power-scan power-equiv-final power-skew power-floorplan power-checks \
  power-views power-views-check power-sram-pins power-reports power-classes power-signoff

# Downsize, use smaller hold buffers, remove repair buffers, route the
# changed nets and fill, then stream the GDS
# The margins of the stage (PR_SETUP_KEEP and the others) may be set for a
# run that must stop; each is part of the stage's stamp.
power-layout: level-force-layout
	mkdir -p $(PR_PNR)
	$(PR_STAGE) --name power-layout \
	  --env PR_SETUP_KEEP PR_REMOVE_KEEP PR_SETUP_LOSS PR_HOLD_LOSS PR_SLEW_RISE PR_ROUTE_GUARD PR_HOLD_KEEP PR_NET_CAP PR_STEPS \
	  --in $(PR_BASE_DB) $(PR_BASE_DIR)/scan_chains.txt $(PR_BASE_DIR)/clock_sinks.tcl $(PR_BASE_DIR)/clock_branches.tcl \
	  $(FLOW_COMMON) flow/scenes.tcl eco/power/recover.tcl scripts/stream_gds.py \
	  --out $(PR_PNR)/final.odb $(PR_PNR)/final.def $(PR_PNR)/final.v $(PR_PNR)/final.gds \
	  $(PR_PNR)/scan_chains.txt $(PR_PNR)/clock_sinks.tcl $(PR_PNR)/clock_branches.tcl \
	  $(PR_PNR)/power.rpt $(PR_PNR)/power_frozen.toml \
	  -- sh -c 'RESULTS_DIR=$(PR_PNR) PR_BASE_DIR=$(PR_BASE_DIR) PR_BASE_DB=$(PR_BASE_DB) PR_STITCH_DIR=$(RESULTS_DIR) \
	  $(PNR) eco/power/recover.tcl > $(PR_PNR)/power.log 2>&1 || { grep "power_recovery: STOPPED\|^Error" $(PR_PNR)/power.log; exit 1; } \
	  && $(PYTHON) scripts/stream_gds.py $(PR_PNR)/final.def $(PR_PNR)/final.gds'
	$(PYTHON) scripts/check_m7.py $(PR_PNR)/final.gds --outline $(PR_PNR)/final.def
	grep -E '^(before|routed|final|cells|resized by|repair buffers|downsizing|hold buffers)' $(PR_PNR)/power.rpt

# Chain structure and a flush of every chain on the recovered layout
power-scan: power-layout
	$(PYTHON) scripts/check_scan.py --branches $(PR_PNR)/clock_branches.tcl $(PR_PNR)/final.def
	$(PYTHON) scripts/scan_flush.py --netlist $(PR_PNR)/final.v --chains $(PR_PNR)/scan_chains.txt \
	  --out $(PR_DIR)/scan

# Equivalence of the recovered netlist with the patched RTL, scan held off
power-equiv-final: level-force-equiv power-layout
	$(EQUIV_SCRIPT) --out $(PR_DIR)/equiv-final --reuse $(LF_DIR)/equiv --candidate $(PR_PNR)/final.v \
	  $(FUNC_SDC) $(addprefix $(LF_SRC)/,$(RTL_FILES))

# Skew at each corner, within the specification's limit, beside 1.1.2's
power-skew: power-layout
	mkdir -p $(PR_DIR)/skew
	status=0; \
	for corner in SS TT FF; do \
	  SKEW_DB=$(PR_BASE_DB) SKEW_CORNER=$$corner $(PNR) scripts/check_skew.tcl > $(PR_DIR)/skew/base_$$corner.log 2>&1 || status=1; \
	  SKEW_DB=$(PR_PNR)/final.odb SKEW_CORNER=$$corner $(PNR) scripts/check_skew.tcl > $(PR_DIR)/skew/power_$$corner.log 2>&1 || status=1; \
	  grep -h '^check_skew: [PF]' $(PR_DIR)/skew/base_$$corner.log $(PR_DIR)/skew/power_$$corner.log || status=1; \
	done; \
	exit $$status

power-floorplan: power-layout
	$(PYTHON) scripts/check_floorplan.py $(PR_PNR)/final.def
	$(PYTHON) scripts/check_slvt.py $(PR_PNR)/final.def

power-checks: power-layout
	$(MAKE) -k power-scan power-equiv-final power-skew power-floorplan

# Hand-off views of the recovered layout; the abstract must equal 1.1.2's
power-views: power-layout
	$(MAKE) views-write $(PR_VIEWS) TEST_PORT_ARGS="$(PR_TEST_PORT_ARGS)"

power-views-check: power-views level-force-views
	status=0; \
	cmp $(LF_VIEWS_DIR)/scs.lef $(PR_VIEWS_DIR)/scs.lef && echo "power-views-check: the abstract equals release 1.1.2's" \
	  || { echo "power-views-check: FAIL, the abstract differs from release 1.1.2's"; status=1; }; \
	$(MAKE) views-check $(PR_VIEWS) TEST_PORT_ARGS="$(PR_TEST_PORT_ARGS)" || status=1; \
	exit $$status

# SRAM pin slack at every corner, mode and pin group, within 2 ps of 1.1.2's
power-sram-pins: power-layout level-force-reports
	$(MAKE) sram-pins SRAM_DB=$(PR_PNR)/final.odb
	$(PYTHON) scripts/compare_sram_pins.py --base $(LF_PNR) --eco $(PR_PNR) --limit-ps 2.0

# TCK-to-TDO delay, SRAM pin slack and the picture of the recovered layout
power-reports: power-layout
	TDO_DB=$(PR_PNR)/final.odb $(MAKE) tdo
	$(MAKE) power-sram-pins
	$(MAKE) picture PICTURE_DEF=$(PR_PNR)/final.def PICTURE_PNG=$(PR_PNR)/layout.png

# The logic's power by class on sign-off's power report of a layout
# PR_CLASS_DB and PR_CLASS_POWER name the layout and the report.
PR_CLASS_DB ?= $(PR_PNR)/final.odb
PR_CLASS_POWER ?= $(BUILD)/signoff/scs_power/power/instances.tsv
PR_CLASS_OUT ?= $(PR_DIR)/classes
power-classes:
	mkdir -p $(PR_CLASS_OUT)
	SLACK_DB=$(PR_CLASS_DB) SLACK_OUT=$(PR_CLASS_OUT)/cell_slack.txt $(PNR) scripts/report_cell_slack.tcl \
	  > $(PR_CLASS_OUT)/cell_slack.log 2>&1 || { tail -5 $(PR_CLASS_OUT)/cell_slack.log; exit 1; }
	$(PYTHON) scripts/report_power_classes.py $(PR_CLASS_POWER) $(PR_CLASS_OUT)/cell_slack.txt | tee $(PR_CLASS_OUT)/classes.txt

# Whole sign-off of the recovery: own checks, views and reports first, each
# failure kept, then the sign-off command in any case
power-signoff: power-layout
	$(MAKE) -k power-checks power-views-check power-reports; echo $$? > $(PR_DIR)/checks.status
	$(PR_SIGNOFF)
	test "$$(cat $(PR_DIR)/checks.status)" = 0
