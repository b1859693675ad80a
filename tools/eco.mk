# =============================================================================
# eco.mk
# Timing ECO command on the routed database
# =============================================================================

# $(call run_eco,SCRIPT,LOG)

# The ECO ends with the finish stage's checks of tools/layout_run.tcl: legal
# places, supplies, a clean route, and setup and hold met.
define run_eco
FLOW_STAGE=finish FLOW_SCRIPT=$(1) $(LAYPNR) -no_splash -threads $(THREADS) \
    --run-record $(basename $(2)).json --no-guess -exit tools/layout_run.tcl > $(2) 2>&1
endef
