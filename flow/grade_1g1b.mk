# REVISION B OF THE 1.1 GHz GRADE (RELEASE 1.3)
# Release 1.1's sources at the grade's period, through the same flow scripts
# with revision B's settings (flow/grade_1g1b.tcl, which reads the grade's
# first), in release 1.1's slot: its die, pins, pin order and abstract. The
# design description and constraints are the grade's.
GRADE_B_BUILD    := build/1g1b
GRADE_B_SETTINGS := flow/grade_1g1b.tcl
GRADE_B_CONFIG   := signoff/mrc_1g1b.toml
GRADE_B_DESIGN   := $(GRADE_B_BUILD)/design.json
GRADE_B_MAKE      = $(MAKE) --no-print-directory BUILD=$(GRADE_B_BUILD) DESIGN=$(GRADE_B_DESIGN) \
                    FLOW_SETTINGS=$(GRADE_B_SETTINGS) FLOW_REFERENCE=$(GRADE_REFERENCE) \
                    SYNTH_SDC=$(GRADE_SDC)func.sdc FLOW_SDC=$(GRADE_SDC)flow.sdc FINAL_SDC=$(GRADE_SDC)func.sdc \
                    IDLE_SDC=$(GRADE_SDC)func.sdc MODE_SDC_PREFIX=$(GRADE_SDC) \
                    VIEW_LEF_REFERENCE=$(GRADE_REFERENCE)/views/mrc.lef \
                    SCAN_CHAIN_FILE=$(GRADE_B_BUILD)/reports/scan_chains_cts.tsv

# DESIGN DESCRIPTION
# The grade's, copied so that the revision's build folder is complete.
$(GRADE_B_DESIGN): $(GRADE_DESIGN)
	@mkdir -p $(@D)
	@cp $< $@

1g1b-design: 1g1-design
	@$(MAKE) --no-print-directory $(GRADE_B_DESIGN)

# LAYOUT
1g1b: eco1-views 1g1b-design
	@$(GRADE_B_MAKE) $(GRADE_B_BUILD)/final.gds

# One stage or check of revision B, such as make 1g1b-place
1g1b-%: 1g1b-design
	@$(GRADE_B_MAKE) $*

1g1b-views: 1g1b
	@$(GRADE_B_MAKE) views

1g1b-picture: 1g1b
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(GRADE_B_BUILD)/final.def PICTURE_PNG=doc/images/mrc_1g1b_routed.png \
	  $(KLAYOUT) -zz -r scripts/layout_picture.py

# The command's lock, design and bench checks of revision B's configuration,
# with no layout
1g1b-function: 1g1b-design
	@signoff run $(GRADE_B_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/1g1b-function

# The lane and idle-ratio tables of revision B's hand-off note
1g1b-handoff:
	@$(GRADE_B_MAKE) handoff HANDOFF_NOTE=doc/handoff-1g1b.rst

# SIGN-OFF
# The command on revision B's layout, with the project's own checks beside it
signoff-1g1b: 1g1b-views
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(GRADE_B_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mrc-1g1b > $(SIGNOFF_OUT)/mrc-1g1b.log 2>&1 & command=$$!; \
	for check in check-final "sim-scan SCAN_STAGE=final" sim-reset idle-ratio check-floorplan "check-floorplan FLOORPLAN_CHECK_STAGES=final"; do \
	  $(GRADE_B_MAKE) $$check || { echo "signoff-1g1b: $$check FAILED"; status=1; }; \
	done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_OUT)/mrc-1g1b.log; \
	exit $$status

.PHONY: 1g1b-design 1g1b 1g1b-views 1g1b-picture 1g1b-handoff 1g1b-function signoff-1g1b
