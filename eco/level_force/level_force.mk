# Level force ECO, release 1.1

LF_DIR := $(BUILD)/level_force
LF_SRC := $(LF_DIR)/src
LF_PATCHES := eco/level_force/rtl.patch eco/level_force/model.patch eco/level_force/tb.patch
LF_RTL_FILES = $(addprefix $(LF_SRC)/,$(RTL_FILES))
LF_NETLIST := $(LF_DIR)/synth/scs.v

.PHONY: level-force-src level-force-synth level-force-equiv

# Copy the released sources and patch the copy
# The copy is made afresh each time, so that no patch is applied twice and a
# patch that fails leaves no tree behind. Context must match exactly. An
# equal copy is kept in place, so that runs reading it are not disturbed.
level-force-src:
	rm -rf $(LF_SRC).new
	for patch in $(LF_PATCHES); do \
	  test -f $$patch || { echo "level-force-src: $$patch is missing"; exit 1; }; \
	done
	mkdir -p $(LF_SRC).new
	cp -r rtl tb model tests $(LF_SRC).new/
	for patch in $(LF_PATCHES); do \
	  echo "level-force-src: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(LF_SRC).new < $$patch \
	    || { echo "level-force-src: $$patch does not apply"; rm -rf $(LF_SRC).new; exit 1; }; \
	done
	if diff -r -q $(LF_SRC).new $(LF_SRC) > /dev/null 2>&1; then \
	  rm -rf $(LF_SRC).new; echo "level-force-src: patched copy unchanged"; \
	else \
	  rm -rf $(LF_SRC); mv $(LF_SRC).new $(LF_SRC); \
	fi

# Synthesis of the patched RTL, released script and functional constraints
level-force-synth: level-force-src
	mkdir -p $(LF_DIR)/synth
	$(PYTHON) scripts/stage.py --stamps $(LF_DIR)/synth/stamps --name level-force-synth \
	  --in $(LF_RTL_FILES) $(SDC_FILES) tools/synth.tcl --out $(LF_NETLIST) \
	  -- sh -c '$(SYNTH) $(LF_DIR)/synth $(FUNC_SDC) $(LF_RTL_FILES) > $(LF_DIR)/synth/synth.log 2>&1 || (tail -20 $(LF_DIR)/synth/synth.log; exit 1)'
	cat $(LF_DIR)/synth/results.rpt

# Equivalence of the patched netlist with the patched RTL, scan held off
level-force-equiv: level-force-synth
	$(EQUIV_SCRIPT) --out $(LF_DIR)/equiv --netlist $(LF_NETLIST) $(FUNC_SDC) $(LF_RTL_FILES)
