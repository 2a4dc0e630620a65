# Read-back and replay of the level-force scan pattern STIL

.PHONY: level-force-atpg-check level-force-atpg-replay level-force-atpg-replay-run

ATPG_CHECK = $(PYTHON) scripts/check_stil.py --netlist $(LF_PNR)/final.v --chains $(LF_CHAINS) \
  --patterns $(LF_ATPG)/grade/patterns.txt --report $(LF_ATPG)/grade/report.txt
ATPG_STIL_BAD := $(LF_ATPG)/stil-bad
ATPG_STIL_BAD_PATTERN := 5
ATPG_STIL_BAD_CHAIN := 3

# STIL read back against the pattern file, the chain order and the netlist
# Two spoilt copies must fail: one with a load string of a pattern reversed,
# one with a chain's ScanInversion flipped. The three checks run side by side.
level-force-atpg-check:
	mkdir -p $(ATPG_STIL_BAD)
	awk '/^  "pattern $(ATPG_STIL_BAD_PATTERN)": Call "load_unload"/ { found = 1 } \
	  found && /^    "tst_si\[$(ATPG_STIL_BAD_CHAIN)\]" = / { \
	    split($$0, sides, " = "); bits = substr(sides[2], 1, length(sides[2]) - 1); reversed = ""; \
	    for (i = length(bits); i > 0; i--) reversed = reversed substr(bits, i, 1); \
	    $$0 = sides[1] " = " reversed ";"; found = 0 } 1' $(LF_STIL) > $(ATPG_STIL_BAD)/reversed_load.stil
	awk '/ScanChain "chain_$(ATPG_STIL_BAD_CHAIN)"/ { found = 1 } \
	  found && /ScanInversion/ { sub(/[01];/, $$2 == "0;" ? "1;" : "0;"); found = 0 } 1' \
	  $(LF_STIL) > $(ATPG_STIL_BAD)/flipped_inversion.stil
	! cmp -s $(LF_STIL) $(ATPG_STIL_BAD)/reversed_load.stil && ! cmp -s $(LF_STIL) $(ATPG_STIL_BAD)/flipped_inversion.stil
	$(ATPG_CHECK) --stil $(LF_STIL) > $(LF_ATPG)/check.log 2>&1 & good=$$!; \
	$(ATPG_CHECK) --stil $(ATPG_STIL_BAD)/reversed_load.stil > $(ATPG_STIL_BAD)/reversed_load.log 2>&1 & load=$$!; \
	$(ATPG_CHECK) --stil $(ATPG_STIL_BAD)/flipped_inversion.stil > $(ATPG_STIL_BAD)/flipped_inversion.log 2>&1 & inversion=$$!; \
	status=0; \
	wait $$good || status=1; grep -v 'PASS chain [0-9]' $(LF_ATPG)/check.log; \
	wait $$load && status=1; grep -m2 differs $(ATPG_STIL_BAD)/reversed_load.log; \
	grep '^check_stil: FAIL' $(ATPG_STIL_BAD)/reversed_load.log; \
	grep -q '^check_stil: differs at cycle .* (pattern $(ATPG_STIL_BAD_PATTERN), load_unload shift .*tst_si\[$(ATPG_STIL_BAD_CHAIN)\]' \
	  $(ATPG_STIL_BAD)/reversed_load.log || { echo "$(ATPG_TARGET)-check: FAIL, the reversed load was not found"; status=1; }; \
	wait $$inversion && status=1; grep '^check_stil: FAIL' $(ATPG_STIL_BAD)/flipped_inversion.log; \
	grep -q '^check_stil: FAIL chain $(ATPG_STIL_BAD_CHAIN) ScanInversion' $(ATPG_STIL_BAD)/flipped_inversion.log \
	  || { echo "$(ATPG_TARGET)-check: FAIL, the flipped inversion was not found"; status=1; }; \
	test $$status = 0
	echo "$(ATPG_TARGET)-check: PASS, the STIL passes and both spoilt copies fail"

# STIL replayed on the final netlist: the chain test and every pattern, a copy
# with one flipped expected bit that must give exactly one mismatch, and the
# injected faults, each caught where the grading predicts or clean
# The plain and the fault bench build side by side, and the flip run reuses
# the plain build.
ATPG_FLIP ?= 5:3:200
ATPG_REPLAY_SEED ?= 1
ATPG_REPLAY_JOBS ?= 4
ATPG_FAULT_JOBS ?= 4
ATPG_CLEAN_PATTERNS ?= 300
ATPG_REPLAY = $(PYTHON) scripts/atpg_replay.py --netlist $(LF_PNR)/final.v --stil $(LF_STIL) --seed $(ATPG_REPLAY_SEED)

# The replays take half an hour, so they run as a stage of their own, redone
# only when the netlist, the STIL, the faults or the bench change.
ATPG_REPLAY_IN := $(LF_PNR)/final.v $(LF_STIL) $(LF_ATPG)/grade/inject.txt scripts/atpg_replay.py \
  scripts/stil_read.py scripts/scan_flush.py scripts/check_scan.py tests/scan/stil_tb.sv tb/scs_tb_pkg.sv \
  tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv

level-force-atpg-replay:
	$(ATPG_STAGE) --name atpg-replay --in $(ATPG_REPLAY_IN) --out $(LF_ATPG)/replay.result \
	  -- $(MAKE) level-force-atpg-replay-run ATPG_FLIP=$(ATPG_FLIP) ATPG_REPLAY_SEED=$(ATPG_REPLAY_SEED) \
	    ATPG_REPLAY_JOBS=$(ATPG_REPLAY_JOBS) ATPG_FAULT_JOBS=$(ATPG_FAULT_JOBS) ATPG_CLEAN_PATTERNS=$(ATPG_CLEAN_PATTERNS)
	cat $(LF_ATPG)/replay.result

level-force-atpg-replay-run:
	rm -f $(LF_ATPG)/replay.result
	$(ATPG_REPLAY) --out $(LF_ATPG)/replay --flip $(ATPG_FLIP) --jobs $(ATPG_REPLAY_JOBS) \
	  > $(LF_ATPG)/replay.log 2>&1 & plain=$$!; \
	$(ATPG_REPLAY) --out $(LF_ATPG)/replay-faults --faults $(LF_ATPG)/grade/inject.txt \
	  --clean-patterns $(ATPG_CLEAN_PATTERNS) --jobs $(ATPG_FAULT_JOBS) > $(LF_ATPG)/replay_faults.log 2>&1 & faults=$$!; \
	status=0; \
	wait $$plain || status=1; grep 'MISMATCH\|PASS\|FAIL\|per 1,000' $(LF_ATPG)/replay.log; \
	wait $$faults || status=1; grep 'class \|FAIL\|PASS' $(LF_ATPG)/replay_faults.log; \
	test $$status = 0
	{ grep 'atpg_replay: \(PASS\|FAIL\)\|MISMATCH' $(LF_ATPG)/replay.log; \
	  grep 'class \|atpg_replay: \(PASS\|FAIL\)' $(LF_ATPG)/replay_faults.log; \
	  echo "$(ATPG_TARGET)-replay: PASS, seed $(ATPG_REPLAY_SEED)"; } > $(LF_ATPG)/replay.result
