# ECO 2, METAL FIX B1 (RELEASE 1.4)
# A CMD read answers OKAY with 0, and ID[7:0] gives the register file's fix
# level. The sources are release 1.1's with a second patch: make copies the
# sources under the ECO's build folder and applies eco/eco1.patch, then
# eco/eco2.patch. The layout part is in flow/eco2.mk.
ECO2_BUILD  := build/eco2
ECO2_PATCH  := eco/eco2.patch
ECO2_DESIGN := $(ECO2_BUILD)/design.json

# PATCHED COPY
$(ECO2_BUILD)/copy.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCH) $(ECO2_PATCH) scripts/eco_copy.py $(ECO1_SOURCES) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2-copy: inputs changed"; fi

$(ECO2_BUILD)/src/design.json: $(ECO2_BUILD)/copy.hash
	@rm -rf $(ECO2_BUILD)/src
	@mkdir -p $(ECO2_BUILD)/src
	@cp -r rtl model tb tests design.json $(ECO2_BUILD)/src/
	@find $(ECO2_BUILD)/src -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO1_PATCH) $(ECO2_PATCH); do \
	  patch -d $(ECO2_BUILD)/src -p1 --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco2-copy: $$patch does not apply"; rm -rf $(ECO2_BUILD)/src; exit 1; }; \
	done
	@cd $(ECO2_BUILD)/src && python3 model/gen_cases.py --out tests/cases > /dev/null \
	  || { echo "eco2-copy: the patched case generator failed"; exit 1; }
	@python3 scripts/eco_copy.py $(ECO2_BUILD)/src

eco2-copy: $(ECO2_BUILD)/src/design.json

# The patch is written from an edited copy (ECO2_EDIT=FOLDER) against the
# sources of the checked-out commit with eco/eco1.patch applied. The test
# cases are generated, so they stay out of the patch. The edited copy keeps
# the paths of the repository's design.json, so it is made by hand and not
# by eco2-copy.
ECO2_EDIT ?=
eco2-patch:
	@test -d "$(ECO2_EDIT)" || { echo "eco2-patch: give ECO2_EDIT=FOLDER, an edited copy"; exit 1; }
	@rm -rf $(ECO2_BUILD)/diff && mkdir -p $(ECO2_BUILD)/diff/a $(ECO2_BUILD)/diff/b
	@git archive HEAD rtl model tb design.json | tar -x -C $(ECO2_BUILD)/diff/a
	@patch -d $(ECO2_BUILD)/diff/a -p1 --quiet --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO1_PATCH) \
	  || { echo "eco2-patch: $(ECO1_PATCH) does not apply to the checked-out sources"; exit 1; }
	@cp -r $(ECO2_EDIT)/rtl $(ECO2_EDIT)/model $(ECO2_EDIT)/tb $(ECO2_EDIT)/design.json $(ECO2_BUILD)/diff/b/
	@cd $(ECO2_BUILD)/diff && diff -ruN --exclude=__pycache__ --exclude=.pytest_cache a b \
	  | sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' > patch; test $$? -le 1
	@cp $(ECO2_BUILD)/diff/patch $(ECO2_PATCH)
	@echo "eco2-patch: $(ECO2_PATCH) written, $$(grep -c '^+++ ' $(ECO2_PATCH)) files"

# DESIGN DESCRIPTION
# The patched copy's, with core_clk at the grade's period, so that the
# bench, gate-level and power runs of the sign-off run the core at 0.909 ns.
$(ECO2_DESIGN): $(ECO2_BUILD)/src/design.json $(GRADE_SDC)func.sdc scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $< $(GRADE_SDC)func.sdc $@

eco2-design: eco2-copy
	@$(MAKE) --no-print-directory $(ECO2_DESIGN)

.PHONY: eco2-copy eco2-patch eco2-design
