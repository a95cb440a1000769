# ECO 1 (RELEASE 1.1)
# The decision-change count comes by functional ECO on release 1.0's routed
# database. make applies eco/eco1.patch to a copy of the sources under the
# ECO's build folder, and a second make call builds that folder with the
# copy as its design and release 1.0's build as the start. Release 1.0's
# repair rounds, fill, GDS merge and views then run on it unchanged.
ECO1_BUILD   := build/eco1
ECO1_PATCH   := eco/eco1.patch
ECO1_CONFIG  := signoff/mrc_eco1.toml
ECO1_SOURCES  = $(sort $(shell find rtl model tb tests -type f -not -path '*__pycache__*')) design.json
ECO1_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) DESIGN=$(ECO1_BUILD)/src/design.json ECO_START=$(BUILD)

# PATCHED COPY
$(ECO1_BUILD)/copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCH) scripts/eco_copy.py $(ECO1_SOURCES) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1-copy: inputs changed"; fi

$(ECO1_BUILD)/src/design.json: $(ECO1_BUILD)/copy.hash
	@rm -rf $(ECO1_BUILD)/src
	@mkdir -p $(ECO1_BUILD)/src
	@cp -r rtl model tb tests design.json $(ECO1_BUILD)/src/
	@find $(ECO1_BUILD)/src -name __pycache__ -prune -exec rm -rf {} +
	@patch -d $(ECO1_BUILD)/src -p1 --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO1_PATCH) \
	  || { echo "eco1-copy: $(ECO1_PATCH) does not apply"; rm -rf $(ECO1_BUILD)/src; exit 1; }
	@cd $(ECO1_BUILD)/src && python3 model/gen_cases.py --out tests/cases > /dev/null \
	  || { echo "eco1-copy: the patched case generator failed"; exit 1; }
	@python3 scripts/eco_copy.py $(ECO1_BUILD)/src

eco1-copy: $(ECO1_BUILD)/src/design.json

# The patch is written from an edited copy (ECO1_EDIT=FOLDER) against the
# sources of the checked-out commit. The test cases are generated, so the
# copy's cases are written again by its generator and kept out of the patch.
ECO1_EDIT ?=
eco1-patch:
	@test -d "$(ECO1_EDIT)" || { echo "eco1-patch: give ECO1_EDIT=FOLDER, an edited copy"; exit 1; }
	@rm -rf $(ECO1_BUILD)/diff && mkdir -p $(ECO1_BUILD)/diff/a $(ECO1_BUILD)/diff/b
	@git archive HEAD rtl model tb design.json | tar -x -C $(ECO1_BUILD)/diff/a
	@cp -r $(ECO1_EDIT)/rtl $(ECO1_EDIT)/model $(ECO1_EDIT)/tb $(ECO1_EDIT)/design.json $(ECO1_BUILD)/diff/b/
	@cd $(ECO1_BUILD)/diff && diff -ruN --exclude=__pycache__ --exclude=.pytest_cache a b \
	  | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' > patch; test $$? -le 1
	@cp $(ECO1_BUILD)/diff/patch $(ECO1_PATCH)
	@echo "eco1-patch: $(ECO1_PATCH) written, $$(grep -c '^+++ ' $(ECO1_PATCH)) files"

eco1-model-test: eco1-copy
	@cd $(ECO1_BUILD)/src && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# LAYOUT
eco1: $(BUILD)/final.odb eco1-copy
	@$(ECO1_MAKE) $(ECO1_BUILD)/final.gds

eco1-views: eco1
	@$(ECO1_MAKE) views

# The changed region, with the cells that ECO 1 added in red
eco1-picture: eco1
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO1_BUILD)/final.def \
	  PICTURE_START_DEF=$(BUILD)/final.def PICTURE_PNG=doc/images/mrc_eco1_region.png \
	  $(KLAYOUT) -zz -r scripts/eco_picture.py

# The lane and idle-ratio tables of release 1.1's hand-off note, from the
# ECO layout's check-final and idle-ratio logs
eco1-handoff:
	@$(ECO1_MAKE) handoff HANDOFF_NOTE=doc/handoff.rst

# SIGN-OFF
# The function checks of CI (FUNCTION_CHECKS) on the patched copy
eco1-function: eco1-copy
	@signoff run $(ECO1_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco1-function

# The command on the ECO layout, with the project's own checks beside it
signoff-eco1: eco1-views
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mrc-eco1 > $(SIGNOFF_OUT)/mrc-eco1.log 2>&1 & command=$$!; \
	for check in check-final "sim-scan SCAN_STAGE=final" sim-reset idle-ratio "check-floorplan FLOORPLAN_CHECK_STAGES=final"; do \
	  $(ECO1_MAKE) $$check || { echo "signoff-eco1: $$check FAILED"; status=1; }; \
	done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_OUT)/mrc-eco1.log; \
	exit $$status

.PHONY: eco1-copy eco1-patch eco1-model-test eco1 eco1-views eco1-picture eco1-handoff eco1-function signoff-eco1

# ECO STAGES
# Read in the second make call, where BUILD is the ECO's folder and
# ECO_START release 1.0's build. The route stage is the netlist change with
# its placement and routing; the 1.0 stages from eco on follow it.
ifneq ($(ECO_START),)
dft_inputs       = $(ECO_START)/final.odb flow/eco1_dft.tcl $(FLOW_COMMON)
target_inputs    = $(BUILD)/synth.v $(BUILD)/start_dft.tsv $(ECO_START)/reports/scan_chains.tsv flow/eco1_target.tcl flow/scan.tcl $(FLOW_COMMON)
route_inputs     = $(ECO_START)/final.odb $(BUILD)/target.v $(FLOW_SDC) flow/eco1.tcl tools/layout_hooks.tcl $(FLOW_COMMON)
dft_settings     = $(ECO_START)
target_settings  = $(DESIGN_TOP)
route_settings   = $(ECO_START)

$(BUILD)/dft.hash: $(ECO_START)/final.odb
$(BUILD)/target.hash: $(BUILD)/synth.v $(BUILD)/start_dft.tsv
$(BUILD)/route.hash: $(BUILD)/target.v $(ECO_START)/final.odb

$(BUILD)/start_dft.tsv: $(BUILD)/dft.hash
	@echo "eco1: reading the test structures of $(ECO_START)/final.odb"
	@ECO_START=$(ECO_START) $(call run_layout,flow/eco1_dft.tcl) > $(BUILD)/logs/dft.log 2>&1 || { tail -20 $(BUILD)/logs/dft.log; exit 1; }

$(BUILD)/target.v: $(BUILD)/target.hash
	@echo "eco1: target netlist"
	@ECO_START=$(ECO_START) $(call run_layout,flow/eco1_target.tcl) > $(BUILD)/logs/target.log 2>&1 || { tail -20 $(BUILD)/logs/target.log; exit 1; }

$(BUILD)/route.odb: $(BUILD)/route.hash
	@echo "eco1: changing $(ECO_START)/final.odb to the target netlist"
	@ECO_START=$(ECO_START) $(call run_layout,flow/eco1.tcl) > $(BUILD)/logs/route.log 2>&1 || { tail -30 $(BUILD)/logs/route.log; exit 1; }
	@grep '^eco1:' $(BUILD)/logs/route.log
endif
