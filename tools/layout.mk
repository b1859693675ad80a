# =============================================================================
# layout.mk
# Layout command of each flow stage
# =============================================================================

# $(call run_layout,STAGE,SCRIPT,LOG)

# The run record turns the end checks of tools/layout_run.tcl into the exit
# code, and --no-guess stops a run at a constraint that matches nothing. The
# flow's own checks run inside the scripts.
define run_layout
FLOW_STAGE=$(1) FLOW_SCRIPT=$(2) $(LAYPNR) -no_splash -threads $(THREADS) \
    --run-record $(basename $(3)).json --no-guess -exit tools/layout_run.tcl > $(3) 2>&1
endef

# $(call run_netlist_patch,NETLIST,GATES,PINS,OUT): a functional patch applied
# to a netlist, by the procedures that the layout's patch stage uses
define run_netlist_patch
mkdir -p $(dir $(4))
PATCH_NETLIST=$(1) PATCH_GATES=$(2) PATCH_PINS=$(3) PATCH_OUT=$(4) $(LAYPNR) -no_splash -threads $(THREADS) \
    -exit flow/patch_netlist.tcl > $(basename $(4)).log 2>&1
endef
