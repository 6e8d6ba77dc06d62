# Tool commands for the make flow

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis takes its settings from the environment (see synth.tcl).
SYNTH_CMD = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# The router runs the ORFS stages and our own layout scripts.
PNR_EXE = $(LAYPNR)
PNR_CMD = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# Router settings of a level, sourced before its floorplan
TOP_ROUTER_SETTINGS = $(TOOLS_DIR)/router_top.tcl

SIM_CMD = $(POPPY) sim

# Virus workload on the final netlists, with its power window's activity
# as SAIF (see virus_activity.sh)
ACTIVITY_CMD = SIM_CMD='$(SIM_CMD)' $(TOOLS_DIR)/virus_activity.sh

# Equivalence of a netlist with the RTL, against the word-level copy that
# synthesis writes (see equiv.sh)
EQUIV_CMD = EQCHECK=$(EQCHECK) $(TOOLS_DIR)/equiv.sh

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>/dev/null | head -1) / \
  $(shell $(LAYPNR) -version 2>/dev/null | head -1)

# Summary line of a synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# Equivalence of the top's RTL with that of a base commit (see rtl_equiv.sh)
RTL_EQUIV_CMD = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(TOOLS_DIR)/rtl_equiv.sh

# Worst synthesized path of each path group of a level (see synth_paths.tcl)
SYNTH_PATHS_CMD = $(GATESYN) $(TOOLS_DIR)/synth_paths.tcl
