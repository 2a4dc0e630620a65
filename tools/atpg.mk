# Reticulum-SCS scan pattern tools

# Scan pattern generation: the generator (quaigh, from crates.io) and its
# netlist converter (nl2bench, from PyPI), pinned and installed into the build
# folder by make atpg-tools
# quaigh 0.0.6 fetches its SAT solver's source from a git host when it is
# built, so 0.0.5, whose solver ships inside its crate, is used.
ATPG_TOOLS := build/atpg-tools
ATPG_GENERATOR_VERSION := 0.0.5
ATPG_GENERATOR = $(abspath $(ATPG_TOOLS))/bin/quaigh
ATPG_CONVERT = $(ATPG_TOOLS)/venv/bin/nl2bench
ATPG_INSTALL = cargo install quaigh --version $(ATPG_GENERATOR_VERSION) --locked --root $(ATPG_TOOLS) \
  && python3 -m venv $(ATPG_TOOLS)/venv && $(ATPG_TOOLS)/venv/bin/pip install -q -r tools/atpg_requirements.txt
ATPG_VERSIONS = $(ATPG_GENERATOR) --version; $(ATPG_TOOLS)/venv/bin/pip show nl2bench | grep '^Version'
