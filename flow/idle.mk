# IDLE RATIO
# Idle standard-cell power over full-load standard-cell power on the final
# netlist, at the typical corner with extracted parasitics. Macros are left
# out of both figures.
BENCH_TOP := mrc_tb
BENCH_DUT := dut

# The idle test says "steady idle" at 2000 ns, well after both root gates have
# closed, and polls the register file until its end. The workload is taken
# whole, as the sign-off command's power check takes it.
WINDOW_FROM_NS_idle     := 2000
WINDOW_FROM_NS_workload := 0

IDLE_SDC        ?= constraints/mrc_func.sdc
# The simulations run the core at the design description's period, and the
# check fails unless the SDC's core_clk has the same period.
IDLE_PERIOD_NS  := $(DESIGN_PERIOD_NS)
IDLE_SPEF       := $(BUILD)/views/mrc_tt.spef
IDLE_LIMIT_PCT  := 15

# Unannotated pins take the timer's default activity, gated or not, which in
# the idle window would price stopped logic as running. The same share of
# drivers must have extracted parasitics.
IDLE_MIN_ANNOTATED_PCT := 99

include tools/idle.mk

idle-ratio: $(BUILD)/final.odb $(IDLE_SPEF) $(IDLE_SIM_DIR)/idle.saif $(IDLE_SIM_DIR)/workload.saif \
            flow/idle_ratio.tcl $(IDLE_SDC) $(FLOW_COMMON)
	@IDLE_SDC=$(IDLE_SDC) IDLE_PERIOD_NS=$(IDLE_PERIOD_NS) IDLE_SPEF=$(IDLE_SPEF) IDLE_SCOPE=$(BENCH_TOP)/$(BENCH_DUT) \
	  IDLE_ACTIVITY=$(IDLE_SIM_DIR)/idle.saif WORKLOAD_ACTIVITY=$(IDLE_SIM_DIR)/workload.saif \
	  IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) IDLE_MIN_ANNOTATED_PCT=$(IDLE_MIN_ANNOTATED_PCT) \
	  $(call run_layout,flow/idle_ratio.tcl) > $(BUILD)/logs/idle_ratio.log 2>&1; \
	status=$$?; \
	grep '^idle_ratio' $(BUILD)/logs/idle_ratio.log || tail -20 $(BUILD)/logs/idle_ratio.log; \
	test $$status -eq 0 && grep -q '^idle_ratio: PASS' $(BUILD)/logs/idle_ratio.log

.PHONY: idle-ratio
