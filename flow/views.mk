# HAND-OFF VIEWS
# Read after the stage inputs of the Makefile, since the targets below name
# BUILD, DESIGN_TOP and FLOW_COMMON.
VIEWS        := $(BUILD)/views
VIEW_SCRIPT  := flow/views.tcl
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_MODE_CORNER := ss
VIEW_SDCS    := $(wildcard constraints/*.sdc)
MODE_SDC_PREFIX ?= constraints/mrc_

VIEW_LEF     := $(VIEWS)/$(DESIGN_TOP).lef
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)
VIEW_MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_TOP)_$(mode).sdc)

# The timing models are timed in mode func without set_driving_cell, since
# the driver's delay would go into every input arc. A copy of the constraints
# under the build folder leaves those lines out, and the committed files stay
# as sign-off reads them.
MODEL_SDC_DIR := $(VIEWS)/constraints
MODEL_SDC     := $(MODEL_SDC_DIR)/$(notdir $(MODE_SDC_PREFIX))func.sdc

# STAGE INPUTS
# A grade names the abstract of the release it replaces (VIEW_LEF_REFERENCE).
# Its own abstract opens no window that the reference keeps closed, and must
# then equal the reference, or the views fail.
VIEW_LEF_REFERENCE ?=
views_lef_inputs    = $(BUILD)/final.odb $(VIEW_SCRIPT) $(VIEW_LEF_REFERENCE) $(FLOW_COMMON)
views_corner_inputs = $(BUILD)/final.odb $(VIEW_SDCS) $(VIEW_SCRIPT) $(FLOW_COMMON)
views_mode_inputs   = $(BUILD)/final.odb $(VIEWS)/$(DESIGN_TOP)_$(VIEW_MODE_CORNER).spef $(VIEW_SDCS) $(VIEW_SCRIPT) $(FLOW_COMMON)
$(foreach corner,$(VIEW_CORNERS),$(eval views_$(corner)_inputs = $$(views_corner_inputs)))
$(foreach corner,$(VIEW_CORNERS),$(eval views_$(corner)_settings = $(DESIGN_TOP) $(corner)))
$(foreach mode,$(VIEW_MODES),$(eval views_$(mode)_inputs = $$(views_mode_inputs)))
$(foreach mode,$(VIEW_MODES),$(eval views_$(mode)_settings = $(DESIGN_TOP) $(mode)))
views_lef_settings  = $(DESIGN_TOP)

$(foreach name,lef $(VIEW_CORNERS) $(VIEW_MODES),$(BUILD)/views_$(name).hash): $(BUILD)/final.odb
$(foreach mode,$(VIEW_MODES),$(BUILD)/views_$(mode).hash): $(VIEWS)/$(DESIGN_TOP)_$(VIEW_MODE_CORNER).spef

# RULES
views: $(BUILD)/views.pass $(BUILD)/views_parent.pass

$(VIEW_LEF): $(BUILD)/views_lef.hash
	@echo "views: abstract"
	@VIEW_KIND=lef VIEW_LEF_REFERENCE=$(VIEW_LEF_REFERENCE) $(call run_layout,$(VIEW_SCRIPT)) > $(BUILD)/logs/views_lef.log 2>&1 || { tail -20 $(BUILD)/logs/views_lef.log; exit 1; }
	@if [ -n "$(VIEW_LEF_REFERENCE)" ]; then \
	  python3 scripts/compare_lef.py $(VIEW_LEF_REFERENCE) $@ || { rm -f $@; exit 1; }; \
	fi

$(MODEL_SDC): $(VIEW_SDCS)
	@mkdir -p $(@D)
	@for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file) || exit 1; done
	@if grep -n set_driving_cell $(@D)/*.sdc; then echo "views: set_driving_cell left in $(@D)"; rm -f $@; exit 1; fi

# One session for each corner, with that corner's libraries alone
$(VIEWS)/$(DESIGN_TOP)_%.lib $(VIEWS)/$(DESIGN_TOP)_%.spef: $(BUILD)/views_%.hash $(MODEL_SDC)
	@echo "views: $* corner"
	@VIEW_KIND=corner FLOW_CORNER=$* VIEW_SDC=$(MODEL_SDC) $(call run_layout,$(VIEW_SCRIPT)) > $(BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }

# The reference pins of the port delays are chosen on the slow corner.
$(VIEWS)/$(DESIGN_TOP)_%.sdc: $(BUILD)/views_%.hash
	@echo "views: $* constraints"
	@VIEW_KIND=sdc VIEW_MODE=$* FLOW_CORNER=$(VIEW_MODE_CORNER) VIEW_SDC=$(MODE_SDC_PREFIX)$*.sdc $(call run_layout,$(VIEW_SCRIPT)) > $(BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }

# Each timing model with the abstract, and the netlist with each corner's
# SPEF and the mode's SDC, in a fresh session. The shift SDC is read at the
# corner that chose its reference pins.
VIEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(corner):func) $(VIEW_MODE_CORNER):shift
$(BUILD)/views.pass: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_MODE_SDCS) $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).gds $(VIEW_SCRIPT)
	@echo "views: reading back the abstract, the timing models, the netlist, SPEF and SDC"
	@for check in $(VIEW_CHECKS); do \
	  corner=$${check%:*}; mode=$${check#*:}; \
	  log=$(BUILD)/logs/views_check_$${corner}_$$mode.log; \
	  VIEW_KIND=check FLOW_CORNER=$$corner VIEW_MODE=$$mode $(call run_layout,$(VIEW_SCRIPT)) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^views:' $$log; \
	done
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); box = top.dbbox(); \
	  print(f"views: {sys.argv[1]} read back, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {layout.layers()} layers"); \
	  sys.exit(top.name != sys.argv[2])' $(VIEWS)/$(DESIGN_TOP).gds $(DESIGN_TOP)
	@touch $@

# PARENT CHECKS
# The abstract routed in a parent in three modes, and the timing model in a
# parent against the block's own timing at its ports, one corner a session.
PARENT_SCRIPT := flow/parent_check.tcl
PARENT_ROUTES := edge above supply
PARENT_ROUTE_CORNER := tt
$(BUILD)/views_parent.pass: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(PARENT_SCRIPT) $(FLOW_COMMON)
	@echo "views: the abstract and the timing models in a parent"
	@for mode in $(PARENT_ROUTES); do \
	  log=$(BUILD)/logs/parent_route_$$mode.log; \
	  PARENT_STEP=route PARENT_ROUTE=$$mode PARENT_SDC=$(MODE_SDC_PREFIX)func.sdc FLOW_CORNER=$(PARENT_ROUTE_CORNER) $(call run_layout,$(PARENT_SCRIPT)) > $$log 2>&1; \
	  status=$$?; grep '^parent' $$log; test $$status -eq 0 || { tail -5 $$log; exit 1; }; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  for step in block model; do \
	    log=$(BUILD)/logs/parent_$${step}_$$corner.log; \
	    PARENT_STEP=$$step PARENT_SDC=$(MODE_SDC_PREFIX)func.sdc FLOW_CORNER=$$corner $(call run_layout,$(PARENT_SCRIPT)) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	  grep '^parent' $(BUILD)/logs/parent_model_$$corner.log; \
	done
	@touch $@

# final.tcl writes the netlist beside the database, without tap and fill cells.
$(VIEWS)/$(DESIGN_TOP).v: $(BUILD)/final.odb
	@test -s $(BUILD)/final.v || { echo "views: $(BUILD)/final.v is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	@cp $(BUILD)/final.v $@

$(VIEWS)/$(DESIGN_TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

# HAND-OFF NOTE
# The lane and idle-ratio tables of a hand-off note, from the logs of
# check-final and idle-ratio. The run and commit are filled in for the
# release run. Release 1.0's note is doc/handoff-1.0.rst; ECO 1 writes
# release 1.1's, doc/handoff.rst (make eco1-handoff).
HANDOFF_RUN    ?= rNN
HANDOFF_COMMIT ?= 0000000
HANDOFF_NOTE   ?= doc/handoff-1.0.rst
handoff:
	@python3 scripts/handoff_tables.py --logs $(BUILD)/logs --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) \
	  --idle-from $(WINDOW_FROM_NS_idle) --workload-from $(WINDOW_FROM_NS_workload) $(HANDOFF_NOTE)

.PHONY: views handoff
