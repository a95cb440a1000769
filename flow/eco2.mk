# METAL FIX B1 (ECO 2, RELEASE 1.4), LAYOUT
# Revision B's final layout, changed in metal alone with its spare cells.
# A second make call builds the fix's folder with revision B's build as the
# start. The patched copy is synthesized as the reference netlist of the
# sign-off's equivalence; the layout itself is never resynthesized.
ECO2_SETTINGS := flow/eco2.tcl
ECO2_CONFIG   := signoff/mrc_eco2.toml
ECO2_MAKE      = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) DESIGN=$(ECO2_DESIGN) \
                 FLOW_SETTINGS=$(ECO2_SETTINGS) FLOW_REFERENCE=$(GRADE_REFERENCE) \
                 SYNTH_SDC=$(GRADE_SDC)func.sdc FLOW_SDC=$(GRADE_SDC)flow.sdc FINAL_SDC=$(GRADE_SDC)func.sdc \
                 IDLE_SDC=$(GRADE_SDC)func.sdc MODE_SDC_PREFIX=$(GRADE_SDC) \
                 VIEW_LEF_REFERENCE=$(GRADE_REFERENCE)/views/mrc.lef \
                 SCAN_CHAIN_FILE=$(GRADE_B_BUILD)/reports/scan_chains_cts.tsv ECO2_START=$(GRADE_B_BUILD) \
                 IDLE_SOURCES=$(ECO2_BUILD)/src

# Revision B's final DEF of run r29, which the fix starts from
ECO2_START_SHA256 := 36fb0ab005b6d1e8d996c4a654e343adaa8bdcb9299cb68b63f28822a8d3cdc8

# LAYOUT
eco2: 1g1b eco2-design
	@$(ECO2_MAKE) $(ECO2_BUILD)/synth.v $(ECO2_BUILD)/final.gds

# The dry run: reused nets, spares, connections and the layers of every
# changed net, before anything is cut or routed
eco2-dry-run: 1g1b eco2-design
	@$(ECO2_MAKE) eco2-dry-run-report

eco2-views: eco2
	@$(ECO2_MAKE) views

# The changed regions, with the spares that the fix uses marked
eco2-picture: eco2
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO2_BUILD)/final.def PICTURE_START_DEF=$(GRADE_B_BUILD)/final.def \
	  PICTURE_CHANGED=$(ECO2_BUILD)/changed.json \
	  PICTURE_MARK="$$(sed -n '/^set eco_spares_used {/,/}/p' $(ECO2_SETTINGS) | grep -o 'spare_[a-z0-9_]*')" \
	  PICTURE_PNG=doc/images/mrc_eco2_region.png $(KLAYOUT) -zz -r scripts/eco2_picture.py

# Worst setup and hold through the used spares, in each mode at SS and FF
eco2-paths: eco2-views
	@$(ECO2_MAKE) eco2-paths-report

eco2-handoff:
	@$(ECO2_MAKE) handoff HANDOFF_NOTE=doc/handoff-1.4.rst

# SIGN-OFF
eco2-function: eco2-design
	@signoff run $(ECO2_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco2-function

signoff-eco2: eco2-views
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mrc-eco2 > $(SIGNOFF_OUT)/mrc-eco2.log 2>&1 & command=$$!; \
	for check in check-final "sim-scan SCAN_STAGE=final" sim-reset idle-ratio "check-floorplan FLOORPLAN_CHECK_STAGES=final"; do \
	  $(ECO2_MAKE) $$check || { echo "signoff-eco2: $$check FAILED"; status=1; }; \
	done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_OUT)/mrc-eco2.log; \
	exit $$status

.PHONY: eco2 eco2-dry-run eco2-views eco2-paths eco2-picture eco2-handoff eco2-function signoff-eco2

# FIX STAGES
# Read in the second make call. Each stage keeps its inputs' hash, as the
# flow's stages do.
ifneq ($(ECO2_START),)
ECO2_LIBS = $(SCAN_MODEL_LIBS)
ECO2_EDIT = python3 scripts/eco2_edit.py edit --netlist $(ECO2_START)/final.v --def $(ECO2_START)/final.def \
            --pins $(BUILD)/start_pins.tsv --liberty $(ECO2_LIBS) --settings $(ECO2_SETTINGS)

eco2_pins_inputs   = $(ECO2_START)/final.odb flow/eco2_pins.tcl $(FLOW_COMMON)
eco2_edit_inputs   = $(ECO2_START)/final.v $(ECO2_START)/final.def $(BUILD)/start_pins.tsv scripts/eco2_edit.py scripts/eco_def.py $(ECO2_SETTINGS)
eco2_route_inputs  = $(BUILD)/scratch.def flow/eco2_route.tcl $(FLOW_COMMON)
eco2_splice_inputs = $(BUILD)/patched.def $(BUILD)/routed.def $(BUILD)/start_bterms.txt scripts/eco2_edit.py scripts/eco_def.py
eco2_final_inputs  = $(BUILD)/final.def flow/eco2_final.tcl $(FLOW_COMMON)
eco2_edit_settings = $(ECO2_LIBS)

$(BUILD)/eco2_pins.hash: $(ECO2_START)/final.odb
$(BUILD)/eco2_edit.hash: $(BUILD)/start_pins.tsv
$(BUILD)/eco2_route.hash: $(BUILD)/scratch.def
$(BUILD)/eco2_splice.hash: $(BUILD)/routed.def
$(BUILD)/eco2_final.hash: $(BUILD)/final.def

$(BUILD)/start_pins.tsv $(BUILD)/start_bterms.txt &: $(BUILD)/eco2_pins.hash
	@echo "eco2: pin shapes of $(ECO2_START)/final.odb"
	@ECO_START=$(ECO2_START) $(call run_layout,flow/eco2_pins.tcl) > $(BUILD)/logs/eco2_pins.log 2>&1 || { tail -20 $(BUILD)/logs/eco2_pins.log; exit 1; }

$(BUILD)/patched.def $(BUILD)/scratch.def &: $(BUILD)/eco2_edit.hash
	@echo "$(ECO2_START_SHA256)  $(ECO2_START)/final.def" | sha256sum --check --quiet \
	  || { echo "eco2: $(ECO2_START)/final.def is not revision B's final DEF of run r29"; exit 1; }
	@echo "eco2: netlist change and cuts on $(ECO2_START)/final.def"
	@$(ECO2_EDIT) --out $(BUILD) > $(BUILD)/logs/eco2_edit.log 2>&1 || { tail -20 $(BUILD)/logs/eco2_edit.log; exit 1; }
	@cat $(BUILD)/logs/eco2_edit.log

eco2-dry-run-report: $(BUILD)/start_pins.tsv
	@mkdir -p $(BUILD)/dry_run
	@$(ECO2_EDIT) --out $(BUILD)/dry_run --dry-run
	@cat $(BUILD)/dry_run/dry_run.rpt

$(BUILD)/routed.def: $(BUILD)/eco2_route.hash
	@echo "eco2: routing the changed nets in a scratch layout"
	@ECO2_FOLDER=$(BUILD) $(call run_layout,flow/eco2_route.tcl) > $(BUILD)/logs/eco2_route.log 2>&1 || { tail -30 $(BUILD)/logs/eco2_route.log; exit 1; }
	@grep '^eco2:' $(BUILD)/logs/eco2_route.log

$(BUILD)/final.def: $(BUILD)/eco2_splice.hash
	@python3 scripts/eco2_edit.py splice --out $(BUILD) || { rm -f $@; exit 1; }

$(BUILD)/final.odb: $(BUILD)/eco2_final.hash
	@echo "eco2: database, netlist and timing of final.def"
	@$(call run_layout,flow/eco2_final.tcl) > $(BUILD)/logs/eco2_final.log 2>&1 || { tail -30 $(BUILD)/logs/eco2_final.log; exit 1; }
	@cp $(ECO2_START)/reports/scan_excluded.tsv $(BUILD)/reports/scan_excluded.tsv
	@cat $(BUILD)/reports/final_slack.rpt

eco2-paths-report:
	@for mode in func shift; do for corner in ss ff; do \
	  ECO2_MODE=$$mode FLOW_CORNER=$$corner FLOW_SDC=$(MODE_SDC_PREFIX)$$mode.sdc $(call run_layout,flow/eco2_paths.tcl) \
	    > $(BUILD)/logs/eco2_paths_$${mode}_$$corner.log 2>&1 || { tail -20 $(BUILD)/logs/eco2_paths_$${mode}_$$corner.log; exit 1; }; \
	  grep '^eco2 paths:' $(BUILD)/logs/eco2_paths_$${mode}_$$corner.log; \
	done; done

.PHONY: eco2-dry-run-report eco2-paths-report
endif
