# Scan test patterns of the 1.2 GHz speed grade

.PHONY: fast-atpg fast-atpg-coverage-bad fast-atpg-check fast-atpg-replay

FAST_ATPG := $(FAST_DIR)/atpg
FAST_VIEWS_DIR ?= $(FAST_DIR)/views
FAST_CHAINS = $(FAST_VIEWS_DIR)/scs_scan_chains.txt

# Level-force steps on the speed grade's netlist and views
# Variables given on a make's command line reach every make below it, so the
# coverage limit check, the STIL check and the replay read these files too.
FAST_ATPG_FILES = ATPG_TARGET=fast-atpg LF_ATPG=$(FAST_ATPG) LF_PNR=$(FAST_PNR) LF_VIEWS_DIR=$(FAST_VIEWS_DIR) \
  LF_STIL=$(FAST_VIEWS_DIR)/scs_scan_patterns.stil LF_CHAINS=$(FAST_CHAINS)

fast-atpg: atpg-tools fast-final
	test -f $(FAST_CHAINS) || $(MAKE) fast-views
	$(MAKE) atpg-steps $(FAST_ATPG_FILES)

# Single steps on the speed grade's patterns
fast-atpg-coverage-bad fast-atpg-check fast-atpg-replay: fast-atpg-%:
	$(MAKE) level-force-atpg-$* $(FAST_ATPG_FILES)
