# =============================================================================
# Makefile
# Build of the VMOU block: synthesis, floorplan, placement
# =============================================================================

DESIGN          := vmou
BUILD           ?= build
THREADS         ?= 8

# core_clk period of the layout (1149 ps for 870 MHz, 1100 ps for 909 MHz),
# and the period that synthesis builds for
CORE_PERIOD_PS  ?= 1149
SYNTH_PERIOD_PS ?= $(CORE_PERIOD_PS)

OUT             := $(BUILD)/$(DESIGN)
STAMPS          := $(OUT)/stamps

RTL             := rtl/vmou_pkg.sv $(filter-out rtl/vmou_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC        := constraints/func.sdc
SDC_SHIFT       := constraints/shift.sdc
SDC_FILES       := $(SDC_FUNC) $(SDC_SHIFT) constraints/interfaces.sdc

include flow/kit.mk
include tools/tools.mk
-include model/model.mk

.PHONY: all synth floorplan global_place place equivalence check_floorplan flow-ci early clean-flow FORCE

all: place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs again when the content of its inputs or settings changes, not
# their dates: each stamp is rewritten only when its sum differs. Inputs made
# by an earlier stage are order-only prerequisites of the stamp, so that they
# are up to date before they are summed.
define content_stamp
$(STAMPS)/$(1).sum: FORCE | $(4)
	@mkdir -p $$(@D)
	@sums=$$$$(sha256sum $(2)) && printf '%s\n%s\n' "$$$$sums" '$(3)' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON     := flow/setup.tcl flow/settings.tcl flow/kit.mk tools/tools.mk tools/layout_run.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR       := $(OUT)/synth
NETLIST         := $(SYNTH_DIR)/$(DESIGN).v

$(eval $(call content_stamp,synth,$(RTL) $(SDC_FILES) tools/synth.tcl flow/kit.mk tools/tools.mk,$(SYNTH_PERIOD_PS)))

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	$(call run_synthesis,$(SYNTH_DIR))

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, with a
# DEF beside it for OpenROAD and sign-off.
export FLOW_OUT      = $(abspath $(OUT))
export FLOW_NETLIST  = $(abspath $(NETLIST))
export FLOW_THREADS  = $(THREADS)
export CORE_PERIOD_PS
export SDC_FUNC

FLOORPLAN_DIR   := $(OUT)/floorplan
PLACE_DIR       := $(OUT)/place

$(eval $(call content_stamp,floorplan,$(NETLIST) $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl,$(CORE_PERIOD_PS),$(NETLIST)))
$(eval $(call content_stamp,global_place,$(FLOORPLAN_DIR)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/reports.tcl,$(CORE_PERIOD_PS),$(FLOORPLAN_DIR)/floorplan.odb))
$(eval $(call content_stamp,place,$(PLACE_DIR)/global.odb $(FLOW_COMMON) flow/place.tcl flow/reports.tcl,$(CORE_PERIOD_PS),$(PLACE_DIR)/global.odb))

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
global_place: $(PLACE_DIR)/global.odb
place: $(PLACE_DIR)/placed.odb

$(FLOORPLAN_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(@D)
	$(call run_layout,floorplan,flow/floorplan.tcl,$(@D)/floorplan.log)

$(PLACE_DIR)/global.odb: $(STAMPS)/global_place.sum
	mkdir -p $(@D)
	$(call run_layout,global_place,flow/global_place.tcl,$(@D)/global_place.log)

$(PLACE_DIR)/placed.odb: $(STAMPS)/place.sum
	mkdir -p $(@D)
	$(call run_layout,place,flow/place.tcl,$(@D)/place.log)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

EQUIV_DIR       := $(abspath $(OUT))/equivalence

equivalence: $(EQUIV_DIR)/pass

# The placed netlist, scan chains stitched, against the RTL
$(eval $(call content_stamp,equivalence,$(PLACE_DIR)/placed.v $(RTL) tools/tools.mk tools/strip_port.py,,$(PLACE_DIR)/placed.odb))

$(EQUIV_DIR)/pass: $(STAMPS)/equivalence.sum
	$(call run_equivalence,$(EQUIV_DIR),$(PLACE_DIR)/placed.v,$(SYNTH_DIR)/stages)
	touch $@

check_floorplan: $(PLACE_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(KIT_TECH_LEF) \
	    $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	    --placed $(PLACE_DIR)/placed.def

# Through global placement and on to legal places, which the keep-out check
# needs, then equivalence and the floorplan check
flow-ci: place equivalence check_floorplan

early: $(PLACE_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/placed.def

clean-flow:
	rm -rf $(OUT)
