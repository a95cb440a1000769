# IDLE RATIO ACTIVITY
# The final netlist runs one bench test per window, with the kit's cell models
# from sim-scan, and poppy writes the window's switching activity as SAIF. Its
# activity options go into the argument file, so run_simulation is used as it
# stands. --activity-from counts the simulator's ticks, which are the 1 ps
# precision of the bench and the models. The window runs to the end of the
# test.
IDLE_SIM_DIR   := $(BUILD)/idle_ratio
IDLE_SIM_FILES := tb/kit_latch_models.v tb/fakeram_256x128.v tb/fakeram_256x64.v
IDLE_NETLIST   := $(BUILD)/final.v

# A patched copy runs its own bench and cases (IDLE_SOURCES, the folder that
# holds its tb/ and tests/). The bench reads its cases from tests/cases under
# the folder that it runs in, so the simulator runs there, with every path
# made absolute.
IDLE_SOURCES   ?= .
IDLE_BENCH     := $(IDLE_SOURCES)/tb/$(BENCH_TOP).sv
IDLE_CASES     := $(wildcard $(IDLE_SOURCES)/tests/cases/workload/*.hex)

# The workload takes about 21 minutes at gate level.
$(IDLE_SIM_DIR)/%.saif: SIM_SECONDS := 3600
$(IDLE_SIM_DIR)/%.saif: $(BUILD)/final.odb $(SCAN_SIM_DIR)/cell_models.v $(IDLE_SIM_FILES) $(IDLE_BENCH) $(IDLE_CASES)
	@mkdir -p $(@D) $(BUILD)/logs
	@test -s $(IDLE_NETLIST) || { echo "idle-ratio: no netlist $(IDLE_NETLIST)"; exit 1; }
	@test -n "$(WINDOW_FROM_NS_$*)" || { echo "idle-ratio: no window start for test $*"; exit 1; }
	@test -n "$(IDLE_PERIOD_NS)" || { echo "idle-ratio: no core period in $(DESIGN)"; exit 1; }
	@rm -f $@
	@printf '%s\n' $(abspath $(SCAN_SIM_DIR)/cell_models.v $(IDLE_SIM_FILES) $(IDLE_NETLIST) $(IDLE_BENCH)) +test=$* +period_ns=$(IDLE_PERIOD_NS) \
	  --activity $(abspath $@) --activity-scope $(BENCH_TOP).$(BENCH_DUT) \
	  --activity-from $$(( $(WINDOW_FROM_NS_$*) * 1000 )) > $(IDLE_SIM_DIR)/$*.f
	@echo "idle-ratio: test $* on $(IDLE_NETLIST) with $(IDLE_BENCH), core_clk at $(IDLE_PERIOD_NS) ns, activity from $(WINDOW_FROM_NS_$*) ns"
	@cd $(IDLE_SOURCES) && $(call run_simulation,$(abspath $(IDLE_SIM_DIR)/$*.f),$(BENCH_TOP),$(abspath $(BUILD)/logs/idle_$*.log),BENCH PASS)
	@test -s $@ || { echo "idle-ratio: the simulator wrote no $@"; exit 1; }
