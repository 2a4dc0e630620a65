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

.PHONY: level-force-cones level-force-layout level-force-scan

# Compare the synthesized netlists and write the layout edits
level-force-cones: final level-force-synth
	mkdir -p $(LF_PNR)
	$(LF_STAGE) --name level-force-cones \
	  --in $(LF_BASE_SYNTH) $(LF_SYNTH) $(LF_BASE_NETLIST) eco/level_force/cones.py \
	  --out $(LF_PNR)/edits.tcl $(LF_PNR)/cones.txt \
	  -- $(PYTHON) eco/level_force/cones.py --base $(LF_BASE_SYNTH) --patched $(LF_SYNTH) \
	  --layout $(LF_BASE_NETLIST) --edits $(LF_PNR)/edits.tcl --summary $(LF_PNR)/cones.txt

# Edit, place, stitch, route and fill the patch, then stream the GDS
# The clock regions are the base's; they are copied beside the results for
# the scan checks.
level-force-layout: level-force-cones
	cp $(LF_BASE_DIR)/clock_branches.tcl $(LF_PNR)/clock_branches.tcl
	$(LF_STAGE) --name level-force-layout \
	  --in $(LF_BASE_DB) $(LF_BASE_DIR)/scan_chains.txt $(LF_BASE_DIR)/clock_sinks.tcl \
	  $(LF_BASE_DIR)/clock_branches.tcl $(LF_PNR)/edits.tcl $(FLOW_COMMON) flow/scenes.tcl \
	  flow/clock_branches.tcl eco/level_force/layout.tcl eco/level_force/scan.tcl scripts/stream_gds.py \
	  --out $(LF_PNR)/final.odb $(LF_PNR)/final.def $(LF_PNR)/final.v $(LF_PNR)/final.gds \
	  $(LF_PNR)/scan_chains.txt $(LF_PNR)/clock_sinks.tcl $(LF_PNR)/level_force.rpt \
	  $(LF_PNR)/level_force_frozen.toml \
	  -- sh -c 'RESULTS_DIR=$(LF_PNR) LF_BASE_DIR=$(LF_BASE_DIR) LF_BASE_DB=$(LF_BASE_DB) \
	  LF_EDITS=$(LF_PNR)/edits.tcl $(PNR) eco/level_force/layout.tcl \
	  && $(PYTHON) scripts/stream_gds.py $(LF_PNR)/final.def $(LF_PNR)/final.gds'
	$(PYTHON) scripts/check_m7.py $(LF_PNR)/final.gds --outline $(LF_PNR)/final.def
	grep -E '^(cells|nets|chains|before|after)' $(LF_PNR)/level_force.rpt

# Chain structure and a flush of every chain on the patched layout
level-force-scan: level-force-layout
	$(PYTHON) scripts/check_scan.py --branches $(LF_PNR)/clock_branches.tcl $(LF_PNR)/final.def
	$(PYTHON) scripts/scan_flush.py --netlist $(LF_PNR)/final.v --chains $(LF_PNR)/scan_chains.txt \
	  --out $(LF_DIR)/scan
