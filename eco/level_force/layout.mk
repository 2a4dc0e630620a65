# Level-force change on the routed base

# The base: its routed database before fill, the netlist written from it,
# its synthesized netlist, clock regions, chain order and clock sinks
LF_DIR := $(BUILD)/level_force
LF_PNR := $(LF_DIR)/pnr
LF_BASE_DIR ?= $(RESULTS_DIR)
LF_BASE_DB ?= $(LF_BASE_DIR)/8_eco.odb
LF_BASE_NETLIST ?= $(LF_BASE_DIR)/final.v
LF_BASE_SYNTH ?= $(NETLIST)
LF_SYNTH ?= $(LF_DIR)/synth/scs.v
LF_STAGE = $(PYTHON) scripts/stage.py --stamps $(LF_PNR)/stamps

.PHONY: level-force-cones level-force-leaves level-force-layout level-force-scan level-force-clock-report \
  level-force-sync-check-bad

# Compare the synthesized netlists and write the layout edits
level-force-cones: final level-force-synth
	mkdir -p $(LF_PNR)
	$(LF_STAGE) --name level-force-cones \
	  --in $(LF_BASE_SYNTH) $(LF_SYNTH) $(LF_BASE_NETLIST) eco/level_force/cones.py \
	  --out $(LF_PNR)/edits.tcl $(LF_PNR)/cones.txt \
	  -- $(PYTHON) eco/level_force/cones.py --base $(LF_BASE_SYNTH) --patched $(LF_SYNTH) \
	  --layout $(LF_BASE_NETLIST) --edits $(LF_PNR)/edits.tcl --summary $(LF_PNR)/cones.txt

# Loads of the base's clock leaves at TT, which bound the new sinks
level-force-leaves: final
	mkdir -p $(LF_PNR)
	$(LF_STAGE) --name level-force-leaves \
	  --in $(LF_BASE_DIR)/final.odb scripts/report_clock_leaves.tcl \
	  --out $(LF_PNR)/base_leaves_TT.txt \
	  -- sh -c 'LEAVES_CORNER=TT LEAVES_DB=$(LF_BASE_DIR)/final.odb LEAVES_OUT=$(LF_PNR)/base_leaves_TT.txt \
	  $(PNR) scripts/report_clock_leaves.tcl > $(LF_PNR)/base_leaves_TT.log 2>&1 || (tail -5 $(LF_PNR)/base_leaves_TT.log; exit 1)'

# Edit, place, stitch, route and fill the patch, then stream the GDS
# The clock regions are the base's; they are copied beside the results for
# the scan checks.
# LF_HOLD_MARGIN sets another hold margin (ps) for a run that must stop.
level-force-layout: level-force-cones level-force-leaves
	cp $(LF_BASE_DIR)/clock_branches.tcl $(LF_PNR)/clock_branches.tcl
	$(LF_STAGE) --name level-force-layout --env LF_HOLD_MARGIN \
	  --in $(LF_BASE_DB) $(LF_BASE_DIR)/scan_chains.txt $(LF_BASE_DIR)/clock_sinks.tcl \
	  $(LF_BASE_DIR)/clock_branches.tcl $(LF_PNR)/edits.tcl $(LF_PNR)/base_leaves_TT.txt $(FLOW_COMMON) flow/scenes.tcl \
	  flow/clock_branches.tcl eco/level_force/layout.tcl eco/level_force/scan.tcl scripts/stream_gds.py \
	  --out $(LF_PNR)/final.odb $(LF_PNR)/final.def $(LF_PNR)/final.v $(LF_PNR)/final.gds \
	  $(LF_PNR)/scan_chains.txt $(LF_PNR)/clock_sinks.tcl $(LF_PNR)/level_force.rpt \
	  $(LF_PNR)/level_force_frozen.toml $(LF_PNR)/touched_leaves.txt \
	  -- sh -c 'RESULTS_DIR=$(LF_PNR) LF_BASE_DIR=$(LF_BASE_DIR) LF_BASE_DB=$(LF_BASE_DB) \
	  LF_EDITS=$(LF_PNR)/edits.tcl LF_LEAVES=$(LF_PNR)/base_leaves_TT.txt $(PNR) eco/level_force/layout.tcl \
	  && $(PYTHON) scripts/stream_gds.py $(LF_PNR)/final.def $(LF_PNR)/final.gds'
	$(PYTHON) scripts/check_m7.py $(LF_PNR)/final.gds --outline $(LF_PNR)/final.def
	grep -E '^(cells|nets|chains|before|after)' $(LF_PNR)/level_force.rpt

# Chain structure and a flush of every chain on the patched layout
level-force-scan: level-force-layout
	$(PYTHON) scripts/check_scan.py --branches $(LF_PNR)/clock_branches.tcl $(LF_PNR)/final.def
	$(PYTHON) scripts/scan_flush.py --netlist $(LF_PNR)/final.v --chains $(LF_PNR)/scan_chains.txt \
	  --out $(LF_DIR)/scan

# Touched and new clock leaves, the synchronizers' clocks and the worst
# latch hold, base against the ECO, judged by the specification's limits
# Leaves and synchronizers at every corner; latch hold at FF, the worst
# latch of each layout named on both. The ECO's worst latch must keep
# LF_LATCH_MIN_PS, 3 ps below the base's 23.6 ps (run B1).
LF_CLOCK_DIR := $(LF_DIR)/clock
LF_LATCH_MIN_PS ?= 20.6

# The leaf rule and the leaf report know a synchronizer only by its instance
# name (*_sync), so the report's synchronizers are counted against the
# instances of these wrappers in the patched RTL, which the ECO's layout is
# built from.
LF_SYNC_MODULES := scs_sync scs_rst_sync
LF_SYNC_DESIGN ?= eco/level_force/design.json

worst_latch = sed -n 's/^report_latch_hold: every latch, [a-z]*: .* endpoint \([^/]*\)\/D.*/\1/p'

level-force-clock-report: level-force-layout
	mkdir -p $(LF_CLOCK_DIR)
	for corner in SS TT FF; do \
	  for side in base eco; do \
	    db=$$( [ $$side = base ] && echo $(LF_BASE_DIR)/final.odb || echo $(LF_PNR)/final.odb ); \
	    LEAVES_CORNER=$$corner LEAVES_DB=$$db LEAVES_NETS=$(LF_PNR)/touched_leaves.txt \
	      LEAVES_OUT=$(LF_CLOCK_DIR)/leaves_$${side}_$$corner.txt \
	      $(PNR) scripts/report_clock_leaves.tcl > $(LF_CLOCK_DIR)/leaves_$${side}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	status=0; \
	$(PYTHON) scripts/compare_leaves.py --dir $(LF_CLOCK_DIR) --base-table $(LF_PNR)/base_leaves_TT.txt \
	  --design $(LF_SYNC_DESIGN) --sync-modules $(LF_SYNC_MODULES) || status=1; \
	LATCH_CORNER=FF LATCH_DB=$(LF_PNR)/final.odb $(PNR) scripts/report_latch_hold.tcl > $(LF_CLOCK_DIR)/latch_eco_FF.log 2>&1; \
	LATCH_CORNER=FF LATCH_DB=$(LF_BASE_DIR)/final.odb $(PNR) scripts/report_latch_hold.tcl > $(LF_CLOCK_DIR)/latch_base_FF.log 2>&1; \
	names="$$($(worst_latch) $(LF_CLOCK_DIR)/latch_eco_FF.log) $$($(worst_latch) $(LF_CLOCK_DIR)/latch_base_FF.log)"; \
	test "$$(echo $$names | wc -w)" = 2 || { echo "level-force-clock-report: FAIL, no worst latch in a report"; exit 1; }; \
	LATCH_CORNER=FF LATCH_DB=$(LF_BASE_DIR)/final.odb LATCH_NAMES="$$names" $(PNR) scripts/report_latch_hold.tcl > $(LF_CLOCK_DIR)/latch_base_FF.log 2>&1 || status=1; \
	LATCH_CORNER=FF LATCH_DB=$(LF_PNR)/final.odb LATCH_NAMES="$$names" LATCH_MIN_PS=$(LF_LATCH_MIN_PS) \
	  $(PNR) scripts/report_latch_hold.tcl > $(LF_CLOCK_DIR)/latch_eco_FF.log 2>&1 || status=1; \
	grep -h '^report_latch_hold: [^ ]*, \|^report_latch_hold: PASS\|^report_latch_hold: FAIL' \
	  $(LF_CLOCK_DIR)/latch_base_FF.log $(LF_CLOCK_DIR)/latch_eco_FF.log; \
	exit $$status

# Leaf comparison on a patched RTL with one synchronizer more
# The copy adds an scs_sync on clk in scs_select, and the comparison of the
# clock tables that level-force-clock-report left must fail on it. The
# tables are read as they are, so the layout is not run again.
LF_SYNC_BAD_DIR := $(LF_DIR)/sync-bad

level-force-sync-check-bad: level-force-src
	for side in base eco; do \
	  for corner in SS TT FF; do \
	    test -f $(LF_CLOCK_DIR)/leaves_$${side}_$$corner.txt || \
	      { echo "level-force-sync-check-bad: FAIL, $(LF_CLOCK_DIR)/leaves_$${side}_$$corner.txt is missing (make level-force-clock-report)"; exit 1; }; \
	  done; \
	done

	# Copy the patched RTL and add the synchronizer
	rm -rf $(LF_SYNC_BAD_DIR)
	mkdir -p $(LF_SYNC_BAD_DIR)
	cp -r $(LF_SRC)/rtl $(LF_SYNC_BAD_DIR)/rtl
	sed -i '/^endmodule/i\  scs_sync u_force_sync (.clk (clk), .d (force_on), .q ());' $(LF_SYNC_BAD_DIR)/rtl/scs_select.sv
	grep -n 'u_force_sync' $(LF_SYNC_BAD_DIR)/rtl/scs_select.sv

	# Name the copy in a design description
	sed 's#"$(LF_SRC)/rtl/#"$(LF_SYNC_BAD_DIR)/rtl/#' eco/level_force/design.json > $(LF_SYNC_BAD_DIR)/design.json
	test "$$(grep -c '"$(LF_SYNC_BAD_DIR)/rtl/' $(LF_SYNC_BAD_DIR)/design.json)" = \
	  "$$(grep -c '"$(LF_SRC)/rtl/' eco/level_force/design.json)" || \
	  { echo "level-force-sync-check-bad: FAIL, the description names files outside the copy"; exit 1; }

	# Compare, which must fail on the count alone
	status=0; \
	$(PYTHON) scripts/compare_leaves.py --dir $(LF_CLOCK_DIR) --base-table $(LF_PNR)/base_leaves_TT.txt \
	  --design $(LF_SYNC_BAD_DIR)/design.json --sync-modules $(LF_SYNC_MODULES) > $(LF_SYNC_BAD_DIR)/compare_leaves.log 2>&1 || status=$$?; \
	grep '^compare_leaves: synchronizers in\|^compare_leaves: FAIL\|^compare_leaves: PASS' $(LF_SYNC_BAD_DIR)/compare_leaves.log; \
	if [ $$status -ne 0 ] && grep -q '^compare_leaves: FAIL, leaves_.*the RTL has .*u_select.u_force_sync' $(LF_SYNC_BAD_DIR)/compare_leaves.log; then \
	  echo "level-force-sync-check-bad: PASS, the comparison fails on the added synchronizer (exit $$status)"; \
	else \
	  echo "level-force-sync-check-bad: FAIL, the comparison did not fail on the added synchronizer (exit $$status)"; exit 1; \
	fi
