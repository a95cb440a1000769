BUILD        ?= build/mrc
DESIGN       ?= design.json
FLOW_SDC     ?= constraints/mrc_flow.sdc
SYNTH_SDC    ?= constraints/mrc_func.sdc
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/sim.mk

.DEFAULT_GOAL := cts

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# DESIGN
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN) $(1))
DESIGN_TOP   := $(if $(wildcard $(DESIGN)),$(call design_field,top))
RTL_FILES    := $(if $(wildcard $(DESIGN)),$(call design_field,files))
RTL_INCLUDES := $(if $(wildcard $(DESIGN)),$(call design_field,inc))

# KIT
# Synthesis maps to the slow LVT cells alone. The SRAM views come last, since
# the first library sets the time unit.
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# Flops map to DFFHQN, which has a scan twin. Scan flops, clock gates and
# latches come only from the RTL or the scan step.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DLL* DHL*
CLOCK_MUX_CELLS := u_*_mux.u_*

# EQUIVALENCE
# The last netlist of the CI flow, with the chains stitched, is proved against
# the RTL in functional mode (scan_en low), without the scan outputs.
EQUIV_STAGE  := global_place
EQUIV_CLOCKS := core_clk rx_clk hclk scan_clk
SCAN_ENABLE  := scan_en
SCAN_OUTPUTS := scan_out

# GDS
# KLayout merges the kit's cell layouts into the final DEF. The platform has
# no layout of the fakeram macros, so they stay empty cells (black boxes).
KLAYOUT     ?= klayout
GDS_SCRIPT  := scripts/gds_merge.py
GDS_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY   := fakeram_256x128 fakeram_256x64

# GRADE
# A grade of the block names its settings file (flow/grade_*.tcl), which
# flow/config.tcl reads after its own settings, and the build of the release
# that it replaces, whose pins and outline it keeps. Both are empty for
# releases 1.0 and 1.1.
FLOW_SETTINGS  ?=
FLOW_REFERENCE ?=
FLOW_REFERENCE_FILES := $(if $(FLOW_REFERENCE),$(FLOW_REFERENCE)/final.def $(FLOW_REFERENCE)/views/$(DESIGN_TOP).lef)

# The core period of the design description, which the idle-ratio runs use.
DESIGN_PERIOD_NS := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN)))

export DESIGN_TOP PLATFORM_DIR FLOW_SDC FLOW_SETTINGS FLOW_REFERENCE
export FLOW_BUILD := $(BUILD)

# STAGE INPUTS
# A stage is redone when the content of its inputs changes. Each stage keeps
# a hash of its inputs, and the hash file is rewritten only when it differs,
# so make compares the stage's output with the time of the last real change.
# The mode files source the common constraint files, so all of them count.
SDC_FILES   := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/lib.tcl flow/config.tcl $(FLOW_SETTINGS) $(SDC_FILES)
synth_inputs        = $(RTL_FILES) $(SYNTH_SDC) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
floorplan_inputs    = $(BUILD)/synth.v $(FLOW_SDC) flow/floorplan.tcl flow/scan.tcl flow/spares.tcl $(FLOW_REFERENCE_FILES) $(FLOW_COMMON)
pdn_inputs          = $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
global_place_inputs = $(BUILD)/pdn.odb $(FLOW_SDC) flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON)
place_inputs        = $(BUILD)/global_place.odb $(FLOW_SDC) flow/place.tcl $(FLOW_COMMON)
cts_inputs          = $(BUILD)/place.odb $(FLOW_SDC) flow/cts.tcl flow/report_clock.tcl flow/scan.tcl $(FLOW_COMMON)
route_inputs        = $(BUILD)/cts.odb $(FLOW_SDC) flow/route.tcl $(FLOW_REFERENCE_FILES) $(FLOW_COMMON)
eco_inputs          = $(BUILD)/route.odb $(FLOW_SDC) flow/eco.tcl $(FLOW_COMMON)
eco_fix_inputs      = $(BUILD)/eco.odb $(FLOW_SDC) flow/eco_fix.tcl flow/eco.tcl $(FLOW_COMMON)
final_inputs        = $(BUILD)/eco_fix.odb $(FLOW_SDC) flow/final.tcl $(FLOW_COMMON)
gds_inputs          = $(BUILD)/final.def $(GDS_SCRIPT) $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS)
netlist_inputs      = $(BUILD)/$(EQUIV_STAGE).odb flow/write_netlist.tcl $(FLOW_COMMON)
equiv_inputs        = $(BUILD)/$(EQUIV_STAGE).v $(BUILD)/synth.v $(RTL_FILES) $(EQUIV_JOB) tools/equiv.mk
synth_settings      = $(DESIGN_TOP) $(RTL_INCLUDES) $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(CLOCK_MUX_CELLS)
netlist_settings    = $(EQUIV_STAGE)
gds_settings        = $(DESIGN_TOP) $(GDS_EMPTY)
equiv_settings      = $(DESIGN_TOP) $(SYNTH_LIBS) $(MACRO_LIBS) $(EQUIV_CLOCKS) $(SCAN_ENABLE) $(SCAN_OUTPUTS)

include flow/views.mk
include flow/idle.mk
include eco/eco1.mk
include flow/grade_1g1.mk
include flow/grade_1g1b.mk
include eco/eco2.mk
include flow/eco2.mk
include flow/tall.mk

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $($*_inputs) | cut -d' ' -f1; echo '$($*_settings)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

$(BUILD)/floorplan.hash: $(BUILD)/synth.v
$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb
$(BUILD)/global_place.hash: $(BUILD)/pdn.odb
$(BUILD)/place.hash: $(BUILD)/global_place.odb
$(BUILD)/cts.hash: $(BUILD)/place.odb
ifeq ($(ECO_START),)
$(BUILD)/route.hash: $(BUILD)/cts.odb
endif
$(BUILD)/eco.hash: $(BUILD)/route.odb
$(BUILD)/eco_fix.hash: $(BUILD)/eco.odb
$(BUILD)/final.hash: $(BUILD)/eco_fix.odb
$(BUILD)/gds.hash: $(BUILD)/final.odb
$(BUILD)/netlist.hash: $(BUILD)/$(EQUIV_STAGE).odb
$(BUILD)/equiv.hash: $(BUILD)/$(EQUIV_STAGE).v

# STAGES
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco_fix: $(BUILD)/eco_fix.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/synth.v: $(BUILD)/synth.hash
	@test -n "$(DESIGN_TOP)" || { echo "synth: no top in $(DESIGN)"; exit 1; }
	@echo "synth: $(DESIGN_TOP), $(words $(RTL_FILES)) files"
	@SYNTH_DIR=$(BUILD) SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_MUX_CELLS="$(CLOCK_MUX_CELLS)" \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	$(run_synthesis) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

$(BUILD)/%.odb: $(BUILD)/%.hash
	@echo "$*: running flow/$*.tcl"
	@FLOW_LOAD=$(load_$*) $(call run_layout,flow/$*.tcl) > $(BUILD)/logs/$*.log 2>&1 || { tail -30 $(BUILD)/logs/$*.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/gds.hash
	@echo "gds: merging the cell layouts into final.def"
	@$(KLAYOUT) -zz -r $(GDS_SCRIPT) -rd top=$(DESIGN_TOP) -rd def=$(BUILD)/final.def -rd gds=$@ \
	  -rd tech=$(GDS_TECH) -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# CI
# Through the first global placement, then the constraint, macro and supply
# checks on that database.
ci-flow: $(BUILD)/global_place.odb
	@CHECK_STAGE=global_place $(call run_layout,flow/checks.tcl) 2>&1 | tee $(BUILD)/logs/checks.log | grep -E '^check|^checks'

# EQUIVALENCE
# The checker also reads the stages folder of synthesis, for which synth.v
# stands among the inputs.
equiv: $(BUILD)/equiv.pass

$(BUILD)/$(EQUIV_STAGE).v: $(BUILD)/netlist.hash
	@echo "netlist: writing $(EQUIV_STAGE).v"
	@NETLIST_STAGE=$(EQUIV_STAGE) $(call run_layout,flow/write_netlist.tcl) > $(BUILD)/logs/netlist.log 2>&1 || { tail -20 $(BUILD)/logs/netlist.log; exit 1; }

$(BUILD)/equiv.pass: $(BUILD)/equiv.hash
	@echo "equiv: $(EQUIV_STAGE).v against the RTL"
	@$(call run_equivalence,$(BUILD)/$(EQUIV_STAGE).v,$(BUILD)/logs/equiv.log) || { tail -20 $(BUILD)/logs/equiv.log; exit 1; }
	@touch $@

# FLOORPLAN RULES
# Outline, utilization, pin edges, macro orientation and keep-outs on the
# floorplan; keep-outs, chains and routing layers again once placed.
FLOORPLAN_CHECK_STAGES ?= floorplan global_place
check-floorplan: $(foreach stage,$(FLOORPLAN_CHECK_STAGES),$(BUILD)/$(stage).odb)
	@for stage in $(FLOORPLAN_CHECK_STAGES); do \
	  CHECK_STAGE=$$stage $(call run_layout,flow/check_floorplan.tcl) > $(BUILD)/logs/check_floorplan_$$stage.log 2>&1; \
	  status=$$?; \
	  grep -E '^floorplan' $(BUILD)/logs/check_floorplan_$$stage.log; \
	  test $$status -eq 0 || exit 1; \
	done

# FINAL CHECKS
# Clock insertion and skew, the rx lanes and the SLVT share on the routed
# design, in mode func, one corner a session.
FINAL_SDC ?= constraints/mrc_func.sdc
check-final: $(BUILD)/final.odb flow/check_final.tcl flow/lanes.tcl flow/report_clock.tcl
	@status=0; for corner in ss ff; do \
	  FLOW_CORNER=$$corner FLOW_SDC=$(FINAL_SDC) $(call run_layout,flow/check_final.tcl) > $(BUILD)/logs/check_final_$$corner.log 2>&1 || status=1; \
	  grep -E '^final|^Error' $(BUILD)/logs/check_final_$$corner.log; \
	done; \
	exit $$status

# MODEL
model-test:
	@python3 -m pytest -q model/test_model.py model/test_extra_cases.py

# SIGN-OFF
# Each partial run gets its own folder, since a run empties the one it
# writes to.
SIGNOFF_CONFIG := signoff/mrc.toml
SIGNOFF_OUT    := build/signoff

# The function checks that CI runs.
FUNCTION_CHECKS := lock,design,bench
signoff-function:
	@signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS),coverage,mutants --out $(SIGNOFF_OUT)/function

# The whole sign-off on a clean build: release 1.0's layout to GDS with its
# repair stages, the command in both modes at every corner, and the
# project's own checks of what the command does not measure; then the same
# for ECO 1 (release 1.1), built on release 1.0's database (eco/eco1.mk),
# for the 1.1 GHz grade (release 1.2, flow/grade_1g1.mk), for its
# revision B (release 1.3, flow/grade_1g1b.mk), for metal fix B1 on
# revision B's database (release 1.4, eco/eco2.mk and flow/eco2.mk) and for
# derivative T (release 2.0, flow/tall.mk).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The own checks run beside
# the command, whose log is shown when it ends. Every configuration is run
# even when an earlier one fails, and the target fails if any of them did:
# a layout that cannot be built fails every configuration built on it.
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	for target in signoff-mrc signoff-eco1 signoff-1g1 signoff-1g1b signoff-eco2 signoff-tall; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

signoff-mrc: gds views
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mrc > $(SIGNOFF_OUT)/mrc.log 2>&1 & command=$$!; \
	for check in check-final sim-scan sim-reset idle-ratio; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_OUT)/mrc.log; \
	exit $$status

signoff-early: $(BUILD)/global_place.odb
	@signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.def --out $(SIGNOFF_OUT)/early

# PICTURE
# Drawn with KLayout from the final, routed design.
picture: $(BUILD)/final.odb
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=doc/images/mrc_routed.png \
	  klayout -zz -r scripts/layout_picture.py

# CI
# Every step runs, and the summary line counts them. The ECO 1 steps apply
# its patch and run its model tests and the lock, design and bench checks of
# its sign-off configuration; the last step runs the same checks of the
# 1.1 GHz grade, the bench at the grade's period, and the same for its
# revision B and for metal fix B1. Derivative T's steps build its flow
# through the first global placement, judge its floorplan rules, prove that
# netlist against the patched RTL, and run its early sign-off and its
# function checks.
CI_EARLY := signoff-early
CI_STEPS := model-test sim-reset sim-sequence signoff-function ci-flow equiv sim-scan $(CI_EARLY) check-floorplan eco1-model-test eco1-function 1g1-function 1g1b-function eco2-function \
            tall-check-floorplan tall-equiv tall-early tall-function
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-floorplan check-final model-test signoff signoff-mrc signoff-function signoff-early picture ci

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)

.PHONY: synth floorplan pdn global_place place cts route eco eco_fix final gds ci-flow equiv versions clean FORCE
.PRECIOUS: $(BUILD)/%.hash $(BUILD)/%.odb
