# =============================================================================
# simulation.mk
# Four-state reset, scan shift and register-file activity simulations
# =============================================================================

# $(call run_reset_check,WORK_DIR,FILES)
# $(call run_scan_check,WORK_DIR,FILES,PLUSARG_FILE)
# $(call run_rf_activity,WORK_DIR,FILES,PLUSARGS,LOG)
# $(call run_rf_gate_force,WORK_DIR,FILES,DRIVER_OPTIONS)

# poppy simulates in four states and exits 1 on $error. A run passes only with
# exit 0 and the harness's own PASS line, so that a run cut short fails. The
# netlist runs with the cells' timing paths and checks off (-nospecify).
define run_reset_check
printf '%s\n' $(2) > $(1)/files.f
$(POPPY) sim -f $(1)/files.f --top reset_check_tb > $(1)/sim.log 2>&1; status=$$?; \
    grep -E '^(reset check|ERROR)' $(1)/sim.log; test $$status -eq 0 && grep -q '^reset check: PASS' $(1)/sim.log
endef

define run_scan_check
printf '%s\n' $(2) > $(1)/files.f
$(POPPY) sim -f $(1)/files.f -f $(3) -nospecify --top scan_check_tb > $(1)/sim.log 2>&1; status=$$?; \
    grep -E '^(scan check|ERROR)' $(1)/sim.log; test $$status -eq 0 && grep -q '^scan check: PASS' $(1)/sim.log
endef

# The bench and the register-file monitor run as two tops, on one simulation
# thread so that a run follows one path. A run passes only with exit 0 and the
# bench's own PASS line.
define run_rf_activity
printf '%s\n' $(2) > $(1)/files.f
$(POPPY) sim -f $(1)/files.f --top vmou_tb --top rf_activity --threads 1 --build-threads $(THREADS) $(3) > $(1)/$(4) 2>&1; status=$$?; \
    grep -E '^(BENCH|ERROR)' $(1)/$(4); test $$status -eq 0 && grep -qx 'BENCH PASS' $(1)/$(4)
endef

# The bench, the activity monitor and the gate force run as three tops, each
# run on one simulation thread. The driver adds the plusargs of each run to
# this command, limits its time and judges it.
define run_rf_gate_force
printf '%s\n' $(2) > $(1)/files.f
python3 scripts/rf_gate_force.py --out $(1) $(3) \
    --simulate '$(POPPY) sim -f $(1)/files.f --top vmou_tb --top rf_activity --top rf_gate_force --threads 1 --build-threads 1'
endef
