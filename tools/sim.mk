# SIMULATION
# poppy compiles and runs in one call, in four states, and exits 1 on $error,
# $fatal or a failed assertion. No --x-initial or -initreg is given, so every
# register starts unknown. The wall-clock limit is kept apart from the bench's
# own watchdog, since a compile that hangs never reaches the watchdog.
SIM_THREADS := 4
SIM_SEED    ?= 1
SIM_SECONDS := 60

# $(1) file list, $(2) top, $(3) log, $(4) pass line
define run_simulation
( status=0; \
  timeout $(SIM_SECONDS) $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1 || status=$$?; \
  if [ $$status -eq 124 ]; then echo "sim: $(2) stopped after $(SIM_SECONDS) s" | tee -a $(3); fi; \
  grep -E '^[0-9.]+ ns |^$(2):|^(ERROR|FATAL)|: (error|fatal)' $(3) | head -60; \
  if [ $$status -ne 0 ]; then echo "sim: $(2) exited with $$status, see $(3)"; exit 1; fi; \
  if ! grep -qx '$(4)' $(3); then echo "sim: $(2) ended without its pass line, see $(3)"; exit 1; fi )
endef

# RESET TEST
# Own models of the kit's L cells stand in for the views that the sign-off
# command brings, so they stay out of the design's file list.
SIM_RESET_FILES := tb/fakeram_256x128.v tb/fakeram_256x64.v tb/kit_cell_models.v tb/mrc_reset_tb.sv
SIM_RESET_TOP   := mrc_reset_tb

sim-reset:
	@test -n "$(RTL_FILES)" || { echo "sim-reset: no RTL files in $(DESIGN)"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@printf '%s\n' $(RTL_FILES) $(SIM_RESET_FILES) > $(BUILD)/sim_reset.f
	@echo "sim-reset: $(SIM_RESET_TOP), $(words $(RTL_FILES) $(SIM_RESET_FILES)) files"
	@$(call run_simulation,$(BUILD)/sim_reset.f,$(SIM_RESET_TOP),$(BUILD)/logs/sim_reset.log,$(SIM_RESET_TOP): PASS)

.PHONY: sim-reset

# SEQUENCE TESTS
# tb/mrc_sequence_tb.sv plays command sequences that the main bench does not,
# with the main bench inside it, once for each test of SIM_SEQUENCE_TESTS. The
# sign-off configuration runs the same bench as an extra bench.
SIM_SEQUENCE_FILES := tb/kit_cell_models.v tb/fakeram_256x128.v tb/fakeram_256x64.v tb/mrc_tb.sv tb/mrc_sequence_tb.sv
SIM_SEQUENCE_TOP   := mrc_sequence_tb
SIM_SEQUENCE_TESTS := align_off

sim-sequence:
	@test -n "$(RTL_FILES)" || { echo "sim-sequence: no RTL files in $(DESIGN)"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@for test in $(SIM_SEQUENCE_TESTS); do \
	  printf '%s\n' $(RTL_FILES) $(SIM_SEQUENCE_FILES) +test=$$test > $(BUILD)/sim_sequence_$$test.f; \
	  echo "sim-sequence: $(SIM_SEQUENCE_TOP) +test=$$test"; \
	  $(call run_simulation,$(BUILD)/sim_sequence_$$test.f,$(SIM_SEQUENCE_TOP),$(BUILD)/logs/sim_sequence_$$test.log,BENCH PASS) || exit 1; \
	  echo "sim-sequence: $$test passed"; \
	done

.PHONY: sim-sequence

# SCAN SHIFT TEST
# The netlist of the first global placement, where the chains are stitched,
# shifts a pattern through every chain. The kit's cell models are written
# from its Liberty files at build time and never kept in the repository.
# Clock gates and latches have models of our own in tb/.
SCAN_STAGE      := global_place
SCAN_SIM_DIR    := $(BUILD)/sim_scan
SCAN_MODEL_LIBS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                          $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
SCAN_HAND_CELLS := ICG* DLL*
SCAN_SIM_FILES  := tb/kit_latch_models.v tb/fakeram_256x128.v tb/fakeram_256x64.v
SCAN_SIM_TOP    := mrc_scan_tb
SCAN_NETLIST    ?= $(BUILD)/$(SCAN_STAGE).v
SCAN_CHAIN_FILE ?= $(BUILD)/reports/scan_chains.tsv
YOSYS           ?= yosys

$(SCAN_SIM_DIR)/cell_models.v: scripts/liberty_models.tcl $(SCAN_MODEL_LIBS)
	@mkdir -p $(@D) $(BUILD)/logs
	@test -n "$(SCAN_MODEL_LIBS)" || { echo "sim-scan: no Liberty files under $(PLATFORM_DIR)"; exit 1; }
	@MODEL_LIBS="$(SCAN_MODEL_LIBS)" MODEL_HAND_WRITTEN="$(SCAN_HAND_CELLS)" MODEL_OUT=$@ \
	  $(YOSYS) -q -l $(BUILD)/logs/scan_models.log -c scripts/liberty_models.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/logs/scan_models.log; rm -f $@; exit 1; }
	@grep '^models:' $(BUILD)/logs/scan_models.log

# The chain report comes from the stage that last stitched the chains of the
# netlist: the first global placement, unless a build stitches them again
# after the tree and names that report (SCAN_CHAIN_FILE).
$(SCAN_SIM_DIR)/scan_expect.txt: $(BUILD)/$(SCAN_STAGE).odb scripts/scan_expect.py
	@mkdir -p $(@D)
	@python3 scripts/scan_expect.py $(SCAN_CHAIN_FILE) $@ || { rm -f $@; exit 1; }

# Compile and run take about half a minute, so the wall-clock limit is raised.
sim-scan: SIM_SECONDS := 300
sim-scan: $(SCAN_NETLIST) $(SCAN_SIM_DIR)/cell_models.v $(SCAN_SIM_DIR)/scan_expect.txt $(SCAN_SIM_FILES) tb/$(SCAN_SIM_TOP).sv
	@printf '%s\n' $(SCAN_SIM_DIR)/cell_models.v $(SCAN_SIM_FILES) $(SCAN_NETLIST) tb/$(SCAN_SIM_TOP).sv \
	  +scan_expect=$(SCAN_SIM_DIR)/scan_expect.txt > $(SCAN_SIM_DIR)/sim_scan.f
	@echo "sim-scan: $(SCAN_SIM_TOP) on $(SCAN_NETLIST)"
	@$(call run_simulation,$(SCAN_SIM_DIR)/sim_scan.f,$(SCAN_SIM_TOP),$(BUILD)/logs/sim_scan.log,$(SCAN_SIM_TOP): PASS)

.PHONY: sim-scan
