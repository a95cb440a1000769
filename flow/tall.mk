# DERIVATIVE T (RELEASE 2.0)
# Release 1.4's sources (the patched copy of eco/eco2.mk) synthesized afresh
# at release 1.0's constraints and laid out anew in the tall slot, with the
# settings of flow/tall.tcl and a stage chain of its own: pins, scan flops
# and spare cells, and a trial tree, are stages of their own.
TALL_BUILD    := build/tall
TALL_SETTINGS := flow/tall.tcl
TALL_CONFIG   := signoff/mrc_tall.toml
TALL_DESIGN   := $(TALL_BUILD)/design.json
TALL_MAKE      = $(MAKE) --no-print-directory BUILD=$(TALL_BUILD) DESIGN=$(TALL_DESIGN) \
                 FLOW_SETTINGS=$(TALL_SETTINGS) FLOW_CHAIN=tall \
                 SCAN_CHAIN_FILE=$(TALL_BUILD)/reports/scan_chains_cts.tsv \
                 FLOORPLAN_CHECK_STAGES="pins global_place" IDLE_SOURCES=$(ECO2_BUILD)/src

# STAGE CHAIN
# floorplan, pins, pdn, spare_cells, global_place, place, trial_tree, cts,
# route, eco, eco_fix, final, gds. A stage that follows another than in the
# usual chain reads that one's database (load_STAGE).
ifeq ($(FLOW_CHAIN),tall)
floorplan_inputs   += flow/floorplan_tall.tcl
pins_inputs         = $(BUILD)/floorplan.odb flow/pins.tcl $(FLOW_COMMON)
pdn_inputs          = $(BUILD)/pins.odb flow/pdn.tcl $(FLOW_COMMON)
spare_cells_inputs  = $(BUILD)/pdn.odb flow/spare_cells.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON)
global_place_inputs = $(BUILD)/spare_cells.odb $(FLOW_SDC) flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON)
trial_tree_inputs   = $(BUILD)/place.odb $(FLOW_SDC) flow/trial_tree.tcl flow/cts.tcl flow/report_clock.tcl $(FLOW_COMMON)
load_pdn          := pins
load_global_place := spare_cells

$(BUILD)/pins.hash: $(BUILD)/floorplan.odb
$(BUILD)/pdn.hash: $(BUILD)/pins.odb
$(BUILD)/spare_cells.hash: $(BUILD)/pdn.odb
$(BUILD)/global_place.hash: $(BUILD)/spare_cells.odb
$(BUILD)/trial_tree.hash: $(BUILD)/place.odb

pins: $(BUILD)/pins.odb
spare_cells: $(BUILD)/spare_cells.odb
trial_tree: $(BUILD)/trial_tree.odb
.PHONY: pins spare_cells trial_tree
endif

# DESIGN DESCRIPTION
# The patched copy's, which runs core_clk at 1.0 ns with release 1.0's
# constraints
$(TALL_DESIGN): $(ECO2_BUILD)/src/design.json
	@mkdir -p $(@D)
	@cp $< $@

tall-design: eco2-copy
	@$(MAKE) --no-print-directory $(TALL_DESIGN)

# LAYOUT
tall: tall-design
	@$(TALL_MAKE) $(TALL_BUILD)/trial_tree.odb $(TALL_BUILD)/final.gds

# One stage or check of the derivative, such as make tall-pins
tall-%: tall-design
	@$(TALL_MAKE) $*

tall-views: tall
	@$(TALL_MAKE) views

tall-picture: tall
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(TALL_BUILD)/final.def PICTURE_PNG=doc/images/mrc_tall_routed.png \
	  $(KLAYOUT) -zz -r scripts/layout_picture.py

# MUX REACH
# The wire from each macro's read data pins to its bank's read mux, on the
# routed design, for the floorplan document (make tall-mux-reach)
mux-reach: $(BUILD)/final.odb flow/mux_reach.tcl
	@$(call run_layout,flow/mux_reach.tcl) > $(BUILD)/logs/mux_reach.log 2>&1 || { tail -5 $(BUILD)/logs/mux_reach.log; exit 1; }
	@grep '^mux_reach' $(BUILD)/logs/mux_reach.log

# FLOORPLAN RULES
# The derivative's pins and clock roots are placed in the pins stage, so its
# rules are judged there and on the first global placement
# (make tall-check-floorplan).

# The lane and idle-ratio tables of the derivative's hand-off note
tall-handoff:
	@$(TALL_MAKE) handoff HANDOFF_NOTE=doc/handoff-2.0.rst

# SIGN-OFF
# The command's lock, design and bench checks of the derivative's
# configuration, with no layout
tall-function: tall-design
	@signoff run $(TALL_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/tall-function

# The command's early run on the first global placement
tall-early: tall-design
	@$(TALL_MAKE) $(TALL_BUILD)/global_place.odb
	@signoff run $(TALL_CONFIG) --early $(TALL_BUILD)/global_place.def --out $(SIGNOFF_OUT)/tall-early

# The command on the derivative's layout, with the project's own checks
# beside it
signoff-tall: tall-views
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(TALL_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mrc-tall > $(SIGNOFF_OUT)/mrc-tall.log 2>&1 & command=$$!; \
	for check in check-final "sim-scan SCAN_STAGE=final" sim-reset idle-ratio check-floorplan "check-floorplan FLOORPLAN_CHECK_STAGES=final"; do \
	  $(TALL_MAKE) $$check || { echo "signoff-tall: $$check FAILED"; status=1; }; \
	done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_OUT)/mrc-tall.log; \
	exit $$status

.PHONY: mux-reach tall-design tall tall-views tall-picture tall-handoff tall-function tall-early signoff-tall
