# Scan test patterns of the level-force layout

.PHONY: atpg-tools level-force-atpg level-force-atpg-replay level-force-atpg-check

LF_ATPG := $(LF_DIR)/atpg
LF_STIL := $(LF_VIEWS_DIR)/scs_scan_patterns.stil
LF_CHAINS := $(LF_VIEWS_DIR)/scs_scan_chains.txt
ATPG_STAGE = $(PYTHON) scripts/stage.py --stamps $(LF_ATPG)/stamps
ATPG_JOBS := 6
ATPG_SEED := 1
ATPG_MODEL_SCRIPTS := scripts/atpg_netlist.py scripts/atpg_model.py

# Install the pinned generator and converter
atpg-tools:
	mkdir -p $(ATPG_TOOLS)
	$(PYTHON) scripts/stage.py --stamps $(ATPG_TOOLS)/stamps --name atpg-tools --in tools/atpg_requirements.txt \
	  --out $(ATPG_GENERATOR) $(ATPG_CONVERT) -- sh -c '$(ATPG_INSTALL)'
	$(ATPG_VERSIONS)

# Capture model, the generator's patterns, grading and the hand-off STIL
# The converter reads plain Liberty, so the typical corner's files are
# unpacked into the build folder first.
level-force-atpg: atpg-tools level-force-layout
	test -f $(LF_CHAINS) || $(MAKE) level-force-views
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
	    --seed $(ATPG_SEED) > $(LF_ATPG)/grade.log 2>&1 || { tail -5 $(LF_ATPG)/grade.log; exit 1; }'
	grep -A20 '^stuck-at faults' $(LF_ATPG)/grade/report.txt | grep -v '^  '
	$(PYTHON) scripts/write_stil.py --chains $(LF_CHAINS) --patterns $(LF_ATPG)/grade/patterns.txt --out $(LF_STIL)
	$(MAKE) level-force-atpg-check level-force-atpg-replay

# STIL read back against the chain order and the grading report
level-force-atpg-check:
	$(PYTHON) scripts/write_stil.py --check $(LF_STIL) --chains $(LF_CHAINS) --report $(LF_ATPG)/grade/report.txt

# Patterns replayed on the final netlist: every pattern, one flipped expected
# bit in a run of the first 16 that must give exactly one mismatch, and the
# drawn faults, each of which must be caught
# The three runs build and run apart, side by side.
ATPG_FLIP := 5:3:200
ATPG_REPLAY = $(PYTHON) scripts/atpg_replay.py --netlist $(LF_PNR)/final.v --chains $(LF_CHAINS) \
  --patterns $(LF_ATPG)/grade/patterns.txt --jobs 4
flip_word = $(word $(1),$(subst :, ,$(ATPG_FLIP)))

# The replays take half an hour, so they run as a stage of their own, redone
# only when the netlist, the patterns or the bench change.
ATPG_REPLAY_IN := $(LF_PNR)/final.v $(LF_CHAINS) $(LF_ATPG)/grade/patterns.txt $(LF_ATPG)/grade/inject.txt \
  scripts/atpg_replay.py scripts/scan_patterns.py tests/scan/atpg_tb.sv

level-force-atpg-replay:
	$(ATPG_STAGE) --name atpg-replay --in $(ATPG_REPLAY_IN) --out $(LF_ATPG)/replay.result \
	  -- $(MAKE) level-force-atpg-replay-run
	cat $(LF_ATPG)/replay.result

.PHONY: level-force-atpg-replay-run
level-force-atpg-replay-run:
	rm -f $(LF_ATPG)/replay.result
	$(ATPG_REPLAY) --out $(LF_ATPG)/replay > $(LF_ATPG)/replay.log 2>&1 & all=$$!; \
	$(ATPG_REPLAY) --out $(LF_ATPG)/replay-flip --first 16 --flip $(ATPG_FLIP) > $(LF_ATPG)/replay_flip.log 2>&1 & flip=$$!; \
	$(ATPG_REPLAY) --out $(LF_ATPG)/replay-faults --faults $(LF_ATPG)/grade/inject.txt \
	  > $(LF_ATPG)/replay_faults.log 2>&1 & faults=$$!; \
	status=0; \
	wait $$all || status=1; tail -1 $(LF_ATPG)/replay.log; \
	wait $$flip; test $$? = 1 || { echo "level-force-atpg-replay: FAIL, the flipped bit was not reported"; status=1; }; \
	grep 'MISMATCH' $(LF_ATPG)/replay_flip.log; \
	test "$$(grep -c MISMATCH $(LF_ATPG)/replay_flip.log)" = 1 \
	  && grep -q "MISMATCH pattern $(call flip_word,1) chain $(call flip_word,2) cycle $(call flip_word,3) " \
	    $(LF_ATPG)/replay_flip.log \
	  || { echo "level-force-atpg-replay: FAIL, no single mismatch at $(ATPG_FLIP)"; status=1; }; \
	wait $$faults || status=1; grep 'fault [0-9]' $(LF_ATPG)/replay_faults.log; tail -1 $(LF_ATPG)/replay_faults.log; \
	test $$status = 0
	{ tail -1 $(LF_ATPG)/replay.log; grep MISMATCH $(LF_ATPG)/replay_flip.log; tail -1 $(LF_ATPG)/replay_faults.log; \
	  echo "level-force-atpg-replay: PASS"; } > $(LF_ATPG)/replay.result
