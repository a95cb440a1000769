# Included by the Makefile. Everything that names a tool or its options is
# kept here, so that a change of tools touches this folder alone.

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

TOOL_THREADS := 8

# SYNTHESIS
# tools/synth.tcl takes its inputs from the environment. The SDC may source
# the sign-off helpers, so their folder is readable from it.
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff
run_synthesis  = SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# LAYOUT
# The router takes OpenROAD's Tcl; -exit ends the session at the end of the
# script and gives a nonzero status on a Tcl error. Its own commands that a
# flow script needs are wrapped in tools/layout_hooks.tcl.
run_layout     = LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit $(1)

# EQUIVALENCE
# Kept apart, so that a change to the check does not redo synthesis.
include tools/equiv.mk

# VERSIONS
tool_versions  = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version; done
