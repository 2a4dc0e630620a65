# Scan test patterns of the level-force layout

.PHONY: atpg-tools level-force-atpg atpg-steps level-force-atpg-coverage-bad

LF_ATPG := $(LF_DIR)/atpg
LF_STIL := $(LF_VIEWS_DIR)/scs_scan_patterns.stil
LF_CHAINS := $(LF_VIEWS_DIR)/scs_scan_chains.txt
ATPG_STAGE = $(PYTHON) scripts/stage.py --stamps $(LF_ATPG)/stamps
ATPG_JOBS := 6
ATPG_SEED := 1
ATPG_MIN_TEST_COVERAGE := 98
ATPG_MODEL_SCRIPTS := scripts/atpg_netlist.py scripts/atpg_model.py

# Target named in the steps' messages
ATPG_TARGET := level-force-atpg

# Install the pinned generator and converter
atpg-tools:
	mkdir -p $(ATPG_TOOLS)
	$(PYTHON) scripts/stage.py --stamps $(ATPG_TOOLS)/stamps --name atpg-tools --in tools/atpg_requirements.txt \
	  --out $(ATPG_GENERATOR) $(ATPG_CONVERT) -- sh -c '$(ATPG_INSTALL)'
	$(ATPG_VERSIONS)

# Patterns of the level-force layout
level-force-atpg: atpg-tools level-force-layout
	test -f $(LF_CHAINS) || $(MAKE) level-force-views
	$(MAKE) atpg-steps

# Capture model, the generator's patterns, grading and the hand-off STIL
# The steps have no layout dependency, so that another layout can run them
# with the LF_ variables pointed at its own netlist and views. The converter
# reads plain Liberty, so the typical corner's files are unpacked into the
# build folder first.
atpg-steps:
	mkdir -p $(LF_ATPG)/lib
	$(ATPG_STAGE) --name atpg-model --in $(LF_PNR)/final.v $(ATPG_MODEL_SCRIPTS) --out $(LF_ATPG)/model.v \
	  -- sh -c '$(PYTHON) scripts/atpg_model.py --netlist $(LF_PNR)/final.v --out $(LF_ATPG)/model.v > $(LF_ATPG)/model.log'
	$(ATPG_STAGE) --name atpg-bench --in $(LF_ATPG)/model.v tools/atpg_requirements.txt --out $(LF_ATPG)/model.bench \
	  -- sh -c 'for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib.gz; do \
	    case $$lib in *SRAM*|*SEQ*) continue;; esac; \
	    zcat $$lib > $(LF_ATPG)/lib/$$(basename $$lib .gz); done; \
	    $(ATPG_CONVERT) $$(for lib in $(LF_ATPG)/lib/*.lib; do echo -l $$lib; done) -o $(LF_ATPG)/model.bench \
	    $(LF_ATPG)/model.v > $(LF_ATPG)/bench.log 2>&1 || { tail -5 $(LF_ATPG)/bench.log; exit 1; }'
	$(ATPG_STAGE) --name atpg-generate --in $(LF_ATPG)/model.bench scripts/atpg_run.py \
	  --out $(LF_ATPG)/generate/patterns.txt $(LF_ATPG)/generate/responses.txt \
	  -- sh -c '$(PYTHON) scripts/atpg_run.py --bench $(LF_ATPG)/model.bench --generator $(ATPG_GENERATOR) \
	    --out $(LF_ATPG)/generate --budget 5000 --jobs $(ATPG_JOBS) --seed $(ATPG_SEED) > $(LF_ATPG)/generate.log 2>&1 \
	    || { tail -5 $(LF_ATPG)/generate.log; exit 1; }'
	grep 'generator.s sum\|merged' $(LF_ATPG)/generate.log
	$(ATPG_STAGE) --name atpg-grade --in $(LF_ATPG)/model.bench $(LF_ATPG)/generate/patterns.txt \
	  $(LF_ATPG)/generate/responses.txt $(LF_CHAINS) $(ATPG_MODEL_SCRIPTS) scripts/atpg_grade.py \
	  --out $(LF_ATPG)/grade/report.txt $(LF_ATPG)/grade/patterns.txt $(LF_ATPG)/grade/inject.txt \
	  -- sh -c '$(PYTHON) scripts/atpg_grade.py --netlist $(LF_PNR)/final.v --chains $(LF_CHAINS) \
	    --bench $(LF_ATPG)/model.bench --patterns $(LF_ATPG)/generate/patterns.txt \
	    --responses $(LF_ATPG)/generate/responses.txt --out $(LF_ATPG)/grade --jobs $(ATPG_JOBS) \
	    --seed $(ATPG_SEED) --min-test-coverage $(ATPG_MIN_TEST_COVERAGE) > $(LF_ATPG)/grade.log 2>&1 \
	    || { tail -5 $(LF_ATPG)/grade.log; exit 1; }'
	sed -n '/^stuck-at faults/,/^tap share/p' $(LF_ATPG)/grade/report.txt
	$(MAKE) level-force-atpg-coverage-bad
	$(PYTHON) scripts/write_stil.py --netlist $(LF_PNR)/final.v --chains $(LF_CHAINS) \
	  --patterns $(LF_ATPG)/grade/patterns.txt --out $(LF_STIL)
	$(MAKE) level-force-atpg-check level-force-atpg-replay

# The coverage limit seen to fail: the first 50 generated patterns alone
# must fall below it.
ATPG_BAD_FIRST := 50

level-force-atpg-coverage-bad:
	$(ATPG_STAGE) --name atpg-coverage-bad --in $(LF_ATPG)/model.bench $(LF_ATPG)/generate/patterns.txt \
	  $(LF_ATPG)/generate/responses.txt $(LF_CHAINS) $(ATPG_MODEL_SCRIPTS) scripts/atpg_grade.py \
	  --out $(LF_ATPG)/grade-first/report.txt \
	  -- sh -c '$(PYTHON) scripts/atpg_grade.py --netlist $(LF_PNR)/final.v --chains $(LF_CHAINS) \
	    --bench $(LF_ATPG)/model.bench --patterns $(LF_ATPG)/generate/patterns.txt \
	    --responses $(LF_ATPG)/generate/responses.txt --out $(LF_ATPG)/grade-first --jobs $(ATPG_JOBS) \
	    --seed $(ATPG_SEED) --min-test-coverage $(ATPG_MIN_TEST_COVERAGE) --first $(ATPG_BAD_FIRST) \
	    > $(LF_ATPG)/grade_first.log 2>&1; status=$$?; tail -1 $(LF_ATPG)/grade_first.log; \
	    test $$status = 1 && grep -q "^atpg_grade: FAIL test coverage" $(LF_ATPG)/grade_first.log \
	    || { echo "$(ATPG_TARGET)-coverage-bad: FAIL, the first $(ATPG_BAD_FIRST) patterns passed the limit"; exit 1; }'
	grep '^FAIL test coverage' $(LF_ATPG)/grade-first/report.txt
	echo "$(ATPG_TARGET)-coverage-bad: PASS, $(ATPG_BAD_FIRST) patterns fail the test coverage limit"

include eco/level_force/atpg_replay.mk
