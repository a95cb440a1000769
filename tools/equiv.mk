# EQUIVALENCE
# The checker proves a netlist against a flat reference of the RTL, with the
# inner stages of synthesis as hints. It refuses a path through a symbolic
# link and inputs in its own working folder, so it runs in the resolved build
# folder with its inputs in equiv/ below it. The scan outputs are tied low in
# the RTL and stitched in the netlist, so both sides leave them out. Only exit
# 0 passes: 1 is a difference and 2 is no answer within the budget.
# Registers that synthesis renamed for the sign-off's RTL reader take their
# element names back in the copy, so that they pair with the stages.
EQUIV_JOB    := tools/equiv_job.yaml

# The placed netlist passes in about half a minute. A changed gate was seen to
# end as no answer after several minutes, not as a difference, so the budget
# also bounds how long a faulty netlist holds up CI.
EQUIV_BUDGET := 300

comma     := ,
yaml_list  = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))]

# $(1) netlist, $(2) log
define run_equivalence
( set -e; \
  work=$$(readlink -f $(BUILD)); \
  rm -rf $$work/equiv; \
  mkdir -p $$work/equiv; \
  $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $$work/equiv/ref.findings \
    -o $$work/equiv/ref.v $(RTL_FILES) > $(2) 2>&1; \
  cp $(1) $$work/equiv/netlist.v; \
  for port in $(SCAN_OUTPUTS); do \
    sed -i -e "/^ *output \(\[[0-9]*:[0-9]*\] \)\?$$port;$$/d" -e "/^ *assign $$port\(\[[0-9]*\]\)\? = /d" \
      -e "/^ *$$port,$$/d" -e '$$!N' -e "s/,\n *$$port);$$/);/" -e 'P;D' $$work/equiv/netlist.v; \
    if grep -qw $$port $$work/equiv/netlist.v; then echo "equiv: $$port is still in the netlist copy" | tee -a $(2); exit 1; fi; \
  done; \
  awk 'FNR == NR { if (FNR > 1) { split($$0, pair, "\t"); source[pair[1]] = pair[2]; count++ } next } \
    match($$0, /\\[^ $$]+\$$/) { name = substr($$0, RSTART + 1, RLENGTH - 2); \
      if (name in source) { $$0 = substr($$0, 1, RSTART) source[name] substr($$0, RSTART + RLENGTH - 1); found++ } } \
    { print } \
    END { printf "equiv: %d of %d registers given their element names back\n", found, count > "/dev/stderr"; exit (found != count) }' \
    $$work/register_names.tsv $$work/equiv/netlist.v 2>> $(2) > $$work/equiv/netlist_elements.v || \
    { tail -1 $(2); exit 1; }; \
  mv $$work/equiv/netlist_elements.v $$work/equiv/netlist.v; \
  sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call yaml_list,$(SYNTH_LIBS) $(MACRO_LIBS))|" \
    -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(SCAN_ENABLE)|" \
    -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $(EQUIV_JOB) > $$work/equiv/job.yaml; \
  (cd $$work && $(EQUIV_TOOL) --config equiv/job.yaml) >> $(2) 2>&1 || status=$$?; \
  grep -h 'Verdict' $(2) || true; \
  exit $${status:-0} )
endef
