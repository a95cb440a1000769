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
