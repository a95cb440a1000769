# 1.1 GHZ GRADE (RELEASE 1.2)
# Release 1.1's sources (release 1.0's RTL with eco/eco1.patch applied, as
# make eco1-copy writes them) through the same flow scripts, with core_clk at
# 909 ps. What differs is named here and in the grade's settings file
# (flow/grade_1g1.tcl): its constraints, its design description, its build
# folder, and release 1.1's build as the reference for the die, the pins and
# the abstract. A second make call builds the grade's folder.
GRADE_BUILD     := build/1g1
GRADE_SETTINGS  := flow/grade_1g1.tcl
GRADE_SDC       := constraints/mrc_1g1_
GRADE_CONFIG    := signoff/mrc_1g1.toml
GRADE_DESIGN    := $(GRADE_BUILD)/design.json
GRADE_REFERENCE := $(ECO1_BUILD)
GRADE_MAKE       = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) \
                   FLOW_SETTINGS=$(GRADE_SETTINGS) FLOW_REFERENCE=$(GRADE_REFERENCE) \
                   SYNTH_SDC=$(GRADE_SDC)func.sdc FLOW_SDC=$(GRADE_SDC)flow.sdc FINAL_SDC=$(GRADE_SDC)func.sdc \
                   IDLE_SDC=$(GRADE_SDC)func.sdc MODE_SDC_PREFIX=$(GRADE_SDC) \
                   VIEW_LEF_REFERENCE=$(GRADE_REFERENCE)/views/mrc.lef

# DESIGN DESCRIPTION
# The patched copy's, with core_clk at the grade's period, written by
# scripts/grade_design.py from the grade's func SDC.
$(GRADE_DESIGN): $(ECO1_BUILD)/src/design.json $(GRADE_SDC)func.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $< $(GRADE_SDC)func.sdc $@

1g1-design: eco1-copy
	@$(MAKE) --no-print-directory $(GRADE_DESIGN)

# LAYOUT
# Release 1.1's layout and abstract come first, since the grade takes its
# die, pins and pin windows from them.
1g1: eco1-views 1g1-design
	@$(GRADE_MAKE) $(GRADE_BUILD)/final.gds

# One stage or check of the grade, such as make 1g1-place, on the reference
# build as it stands
1g1-%: 1g1-design
	@$(GRADE_MAKE) $*

1g1-views: 1g1
	@$(GRADE_MAKE) views

1g1-picture: 1g1
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(GRADE_BUILD)/final.def PICTURE_PNG=doc/images/mrc_1g1_routed.png \
	  $(KLAYOUT) -zz -r scripts/layout_picture.py

# The lane and idle-ratio tables of the grade's hand-off note
1g1-handoff:
	@$(GRADE_MAKE) handoff HANDOFF_NOTE=doc/handoff-1g1.rst

# STARTING POINT
# Setup of release 1.1's routed database at the grade's period, at SS with
# its extracted parasitics (run r18). SURVEY_SPEF may name the sign-off's.
SURVEY_SPEF ?= $(GRADE_REFERENCE)/views/mrc_ss.spef
1g1-survey: 1g1-design
	@mkdir -p $(GRADE_BUILD)/reports $(GRADE_BUILD)/logs
	@FLOW_BUILD=$(GRADE_BUILD) FLOW_SDC=$(GRADE_SDC)func.sdc FLOW_CORNER=ss SURVEY_DB=$(GRADE_REFERENCE)/final.odb \
	  SURVEY_SPEF=$(SURVEY_SPEF) SURVEY_OUT=$(GRADE_BUILD)/reports/survey_start.rpt \
	  $(call run_layout,flow/timing_survey.tcl) > $(GRADE_BUILD)/logs/survey_start.log 2>&1 || { tail -20 $(GRADE_BUILD)/logs/survey_start.log; exit 1; }
	@grep '^survey:' $(GRADE_BUILD)/logs/survey_start.log

# SIGN-OFF
# The function checks of CI (FUNCTION_CHECKS) on the grade, the bench at its
# period
1g1-function: 1g1-design
	@signoff run $(GRADE_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/1g1-function

# The command on the grade's layout, with the project's own checks beside it
signoff-1g1: 1g1-views
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mrc-1g1 > $(SIGNOFF_OUT)/mrc-1g1.log 2>&1 & command=$$!; \
	for check in check-final "sim-scan SCAN_STAGE=final" sim-reset idle-ratio check-floorplan "check-floorplan FLOORPLAN_CHECK_STAGES=final"; do \
	  $(GRADE_MAKE) $$check || { echo "signoff-1g1: $$check FAILED"; status=1; }; \
	done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_OUT)/mrc-1g1.log; \
	exit $$status

.PHONY: 1g1-design 1g1-survey 1g1 1g1-views 1g1-picture 1g1-handoff 1g1-function signoff-1g1
