# =============================================================================
# simulation.mk
# Four-state reset and scan shift simulations
# =============================================================================

# $(call run_reset_check,WORK_DIR,FILES)
# $(call run_scan_check,WORK_DIR,FILES,PLUSARG_FILE)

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
