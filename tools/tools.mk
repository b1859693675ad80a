# =============================================================================
# tools.mk
# Tool commands behind the flow's make targets
# =============================================================================

# The top Makefile names steps only; the commands that run them stand in one
# include a step, so that each stage's content stamp holds only its own.
#   gatesyn  synthesis, reference netlist for equivalence
#   laypnr   floorplan to routing, ECO, views (OpenROAD commands and odb)
#   eqcheck  equivalence of a netlist against the RTL
#   poppy    four-state reset and scan shift simulations

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

include $(TOOLS_DIR)synthesis.mk
include $(TOOLS_DIR)layout.mk
include $(TOOLS_DIR)equivalence.mk
include $(TOOLS_DIR)simulation.mk
include $(TOOLS_DIR)eco.mk
include $(TOOLS_DIR)views.mk
