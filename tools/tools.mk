SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version | head -1)
ROUTER_VERSION = $(shell $(ROUTER) -version | head -1)

# synthesis: top, netlist, constraints, sources, defines
synthesize = SYNTH_DEFINES='$(5)' $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4)

# the line of a synthesis log that sums up cells, area and the clock estimate
synthesis_summary = grep -h "FLOW-040" $(1)

# the router's note of the violations that its own count leaves out
ROUTER_UNCOUNTED_DRC := DRT-9916

# a script in a session of the router, which alone reads its own databases
router_session = $(ROUTER) -no_init -exit -threads 8

# simulation: a list of sources, compiled and run in one call
SIM := $(SIMULATOR) sim

include tools/equiv.mk
include tools/equiv_release.mk

# simulator settings for netlists (no timing checks) and for random start states
SIM_NETLIST_FLAGS := -nospecify
SIM_RANDOM_START = --two-state=random:$(BENCH_SEED) --two-state-module $(TOP)
