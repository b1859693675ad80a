# =============================================================================
# Makefile
# Build of the VMOU block: synthesis to GDS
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
include tb/seeds.mk

.PHONY: all synth floorplan global_place place clock route recover finish measure equivalence check_floorplan flow-ci early clean-flow FORCE

all: place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs again when the content of its inputs or settings changes, not
# their dates: each stamp is rewritten only when its sum differs. Inputs made
# by an earlier stage are order-only prerequisites of the stamp, so that they
# are up to date before they are summed.
#
# Built files are summed by their path inside the build folder and sources by
# their path in the repository, so that the same sources give the same stamps
# whatever BUILD names.
stamp_sources = $(filter-out $(BUILD)/%,$(1))
stamp_built   = $(patsubst $(BUILD)/%,%,$(filter $(BUILD)/%,$(1)))

define content_stamp
$(STAMPS)/$(1).sum: FORCE | $(4)
	@mkdir -p $$(@D)
	@sums=$$$$(sha256sum $(call stamp_sources,$(2))$(if $(call stamp_built,$(2)), && cd $(BUILD) && sha256sum $(call stamp_built,$(2)))) && \
	    printf '%s\n%s\n' "$$$$sums" '$(3)' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Files that every layout stage reads. The tool commands of each step stand in
# an include of their own, so a stamp sums only the commands of its own step.
FLOW_COMMON     := flow/setup.tcl flow/settings.tcl flow/kit.mk tools/tools.mk tools/layout.mk tools/layout_run.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_DIR       := $(OUT)/synth
NETLIST         := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SOURCES   := $(RTL)

$(eval $(call content_stamp,synth,$(RTL) $(SDC_FILES) tools/synth.tcl flow/kit.mk tools/tools.mk tools/synthesis.mk,$(SYNTH_PERIOD_PS)))

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	$(call run_synthesis,$(SYNTH_DIR))

# -----------------------------------------------------------------------------
# Functional patch
# -----------------------------------------------------------------------------

# A later logic change can go onto the routed base as a patch, between leakage
# recovery and fill: the added gates in eco/$(PATCH).sv with their budget in
# eco/$(PATCH).sdc, synthesized alone, and the pin table eco/$(PATCH).tcl that
# joins them to the base. PATCH_PREFIX is the name that the patch's cells and
# nets start with. The same patch on the synthesized netlist gives the netlist
# that equivalence proves against the changed RTL. Without PATCH the base goes
# from leakage recovery to fill.
PATCH           ?=
PATCH_PREFIX    ?=
PATCH_DIR       := $(OUT)/patch

ifneq ($(PATCH),)

PATCH_NAME      := $(notdir $(PATCH))
export PATCH_PREFIX
PATCH_GATES     := $(PATCH_DIR)/$(PATCH_NAME).v
PATCH_PINS      := $(PATCH).tcl
PATCHED_NETLIST := $(PATCH_DIR)/$(DESIGN)_synth.v
FINISH_FROM     := patch/patched.odb

$(eval $(call content_stamp,patch_gates,$(PATCH).sv $(PATCH).sdc flow/kit.mk tools/tools.mk tools/synthesis.mk,))
$(eval $(call content_stamp,patch_netlist,$(NETLIST) $(PATCH_GATES) $(PATCH_PINS) flow/patch_netlist.tcl flow/patch_apply.tcl flow/kit.mk tools/tools.mk tools/layout.mk,,$(NETLIST) $(PATCH_GATES)))

.PHONY: patch-gates patch-netlist patch

patch-gates: $(PATCH_GATES)
patch-netlist: $(PATCHED_NETLIST)

$(PATCH_GATES): $(STAMPS)/patch_gates.sum
	$(call run_patch_synthesis,$(PATCH_DIR),$(PATCH_NAME),$(PATCH).sv,$(PATCH).sdc)

$(PATCHED_NETLIST): $(STAMPS)/patch_netlist.sum
	$(call run_netlist_patch,$(NETLIST),$(PATCH_GATES),$(PATCH_PINS),$@)

else

FINISH_FROM     := recover/recovered.odb

endif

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

# Fast corner Liberty (FF) beside the slow one, for hold from the clock tree on
export KIT_LIBS_FF   = $(subst _SS_,_FF_,$(KIT_LIBS_SS))

# Extraction rules of the platform, for timing on routed wires
export KIT_RCX       = $(KIT_DIR)/rcx_patterns.rules

FLOORPLAN_DIR   := $(OUT)/floorplan
PLACE_DIR       := $(OUT)/place
CLOCK_DIR       := $(OUT)/clock
ROUTE_DIR       := $(OUT)/route
RECOVER_DIR     := $(OUT)/recover
FINAL_DIR       := $(OUT)/final

# Setup slack in ps at SS that a cell must keep to take RVT in leakage
# recovery. At 45 ps the 909 MHz ECO must touch about 1.2% of the instances
# (trial in the runs record, run 20), well inside its 5%, for 10 uW less
# leakage at SS than a margin of 70 ps that would leave it nothing to do.
RECOVER_MARGIN_PS ?= 45

$(eval $(call content_stamp,floorplan,$(NETLIST) $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl flow/pin_places.txt flow/power_grid.tcl flow/scan_swap.tcl flow/spare_cells.tcl,$(CORE_PERIOD_PS),$(NETLIST)))
$(eval $(call content_stamp,global_place,$(FLOORPLAN_DIR)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/reports.tcl flow/clock_sinks.tcl,$(CORE_PERIOD_PS),$(FLOORPLAN_DIR)/floorplan.odb))
$(eval $(call content_stamp,place,$(PLACE_DIR)/global.odb $(FLOW_COMMON) flow/place.tcl flow/reports.tcl flow/clock_sinks.tcl,$(CORE_PERIOD_PS),$(PLACE_DIR)/global.odb))
$(eval $(call content_stamp,clock,$(PLACE_DIR)/placed.odb $(FLOW_COMMON) flow/corners.tcl flow/clock.tcl flow/scan_order.tcl flow/reports.tcl flow/clock_sinks.tcl,$(CORE_PERIOD_PS),$(PLACE_DIR)/placed.odb))
$(eval $(call content_stamp,route,$(CLOCK_DIR)/clock.odb $(FLOW_COMMON) flow/corners.tcl flow/route.tcl flow/reports.tcl flow/clock_sinks.tcl,$(CORE_PERIOD_PS),$(CLOCK_DIR)/clock.odb))
$(eval $(call content_stamp,recover,$(ROUTE_DIR)/routed.odb $(FLOW_COMMON) flow/corners.tcl flow/recover.tcl flow/reports.tcl flow/clock_sinks.tcl,$(CORE_PERIOD_PS) $(RECOVER_MARGIN_PS),$(ROUTE_DIR)/routed.odb))
$(eval $(call content_stamp,finish,$(OUT)/$(FINISH_FROM) $(FLOW_COMMON) flow/corners.tcl flow/finish.tcl flow/reports.tcl flow/clock_sinks.tcl,$(CORE_PERIOD_PS) $(FINISH_FROM),$(OUT)/$(FINISH_FROM)))

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
global_place: $(PLACE_DIR)/global.odb
place: $(PLACE_DIR)/placed.odb
clock: $(CLOCK_DIR)/clock.odb
route: $(ROUTE_DIR)/routed.odb
recover: $(RECOVER_DIR)/recovered.odb
finish: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/layout.png

$(FLOORPLAN_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(@D)
	$(call run_layout,floorplan,flow/floorplan.tcl,$(@D)/floorplan.log)

$(PLACE_DIR)/global.odb: $(STAMPS)/global_place.sum
	mkdir -p $(@D)
	$(call run_layout,global_place,flow/global_place.tcl,$(@D)/global_place.log)

$(PLACE_DIR)/placed.odb: $(STAMPS)/place.sum
	mkdir -p $(@D)
	$(call run_layout,place,flow/place.tcl,$(@D)/place.log)

$(CLOCK_DIR)/clock.odb: $(STAMPS)/clock.sum
	mkdir -p $(@D)
	$(call run_layout,clock,flow/clock.tcl,$(@D)/clock.log)

$(ROUTE_DIR)/routed.odb: $(STAMPS)/route.sum
	mkdir -p $(@D)
	$(call run_layout,route,flow/route.tcl,$(@D)/route.log)

# Leakage recovery keeps the routes, so the routed stage's end checks apply
$(RECOVER_DIR)/recovered.odb: $(STAMPS)/recover.sum
	mkdir -p $(@D)
	RECOVER_MARGIN_PS=$(RECOVER_MARGIN_PS) $(call run_layout,route,flow/recover.tcl,$(@D)/recover.log)

# The patch stage, with a patch given. The comparison with the recovered DEF
# fails on any cell outside the patch that was added, removed or moved; it
# counts the other nets that the router moved.
ifneq ($(PATCH),)

$(eval $(call content_stamp,patch,$(RECOVER_DIR)/recovered.odb $(PATCH_GATES) $(PATCH_PINS) $(FLOW_COMMON) flow/corners.tcl flow/patch.tcl flow/patch_apply.tcl flow/hold_wires.tcl flow/reports.tcl flow/clock_sinks.tcl scripts/patch_compare.py,$(CORE_PERIOD_PS),$(RECOVER_DIR)/recovered.odb $(PATCH_GATES)))

patch: $(PATCH_DIR)/patched.odb

$(PATCH_DIR)/patched.odb: $(STAMPS)/patch.sum
	mkdir -p $(@D)
	PATCH_GATES=$(PATCH_GATES) PATCH_PINS=$(PATCH_PINS) $(call run_layout,patch,flow/patch.tcl,$(@D)/patch.log)
	python3 scripts/patch_compare.py --before $(RECOVER_DIR)/recovered.def --after $(@D)/patched.def \
	    --prefix $(PATCH_PREFIX) --report $(@D)/compare.txt

endif

$(FINAL_DIR)/$(DESIGN).odb: $(STAMPS)/finish.sum
	mkdir -p $(@D)
	FINISH_FROM=$(FINISH_FROM) $(call run_layout,finish,flow/finish.tcl,$(@D)/finish.log)

# -----------------------------------------------------------------------------
# GDS and picture
# -----------------------------------------------------------------------------

# The kit's register files have no layout; they stay empty cells in the GDS.
KIT_LAYOUT_TECH := $(KIT_DIR)/KLayout/asap7.lyt
KIT_CELL_GDS    := $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ALL_LEFS        := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(FINAL_DIR)/$(DESIGN).def --tech $(KIT_LAYOUT_TECH) \
	    --lef $(ALL_LEFS) --gds $(KIT_CELL_GDS) --allow-empty 'fakeregfile_.*' --top $(DESIGN) \
	    -o $@ > $(FINAL_DIR)/stream_gds.log 2>&1

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/$(DESIGN).odb flow/layout_picture.py
	python3 flow/layout_picture.py --def $(FINAL_DIR)/$(DESIGN).def --tech $(KIT_LAYOUT_TECH) \
	    --lef $(ALL_LEFS) -o $@ > $(FINAL_DIR)/layout_picture.log 2>&1

# Placement by unit, from the final DEF, and the usage of the global routes
# that detailed routing followed, from the route stage
.PHONY: pictures

pictures: $(FINAL_DIR)/units.png $(FINAL_DIR)/congestion.png

$(FINAL_DIR)/units.png: $(FINAL_DIR)/$(DESIGN).odb flow/unit_picture.py
	python3 flow/unit_picture.py --def $(FINAL_DIR)/$(DESIGN).def --lef $(ALL_LEFS) \
	    -o $@ > $(FINAL_DIR)/unit_picture.log 2>&1

$(FINAL_DIR)/congestion.png: $(ROUTE_DIR)/routed.odb flow/congestion_picture.py flow/settings.tcl
	mkdir -p $(@D)
	python3 flow/congestion_picture.py --segments $(ROUTE_DIR)/repaired.segments --def $(ROUTE_DIR)/routed.def \
	    --lef $(KIT_TECH_LEF) $(KIT_MACRO_LEFS) --settings flow/settings.tcl -o $@ > $(FINAL_DIR)/congestion_picture.log 2>&1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

EQUIV_DIR       := $(abspath $(OUT))/equivalence

equivalence: $(EQUIV_DIR)/pass

# The placed netlist, scan chains stitched, against the RTL
$(eval $(call content_stamp,equivalence,$(PLACE_DIR)/placed.v $(RTL) tools/tools.mk tools/equivalence.mk tools/strip_port.py,,$(PLACE_DIR)/placed.odb))

$(EQUIV_DIR)/pass: $(STAMPS)/equivalence.sum
	$(call run_equivalence,$(EQUIV_DIR),$(PLACE_DIR)/placed.v,$(SYNTH_DIR)/stages,$(RTL))
	touch $@

# With a patch given, the synthesized netlist with the patch against rtl/: a
# change of the RTL without the patch, or of the patch without the RTL, fails
# here
EQUIV_PATCH_DIR := $(abspath $(OUT))/equivalence_patch

ifneq ($(PATCH),)

.PHONY: equivalence-patch

equivalence-patch: $(EQUIV_PATCH_DIR)/pass

$(eval $(call content_stamp,equivalence_patch,$(PATCHED_NETLIST) $(RTL) tools/tools.mk tools/equivalence.mk tools/strip_port.py,,$(PATCHED_NETLIST)))

$(EQUIV_PATCH_DIR)/pass: $(STAMPS)/equivalence_patch.sum
	$(call run_equivalence,$(EQUIV_PATCH_DIR),$(PATCHED_NETLIST),$(SYNTH_DIR)/stages,$(RTL))
	touch $@

endif

# The routed base's netlist against the RTL; the ECO netlist's proof is in the
# ECO section below
EQUIV_FINAL_DIR := $(abspath $(OUT))/equivalence_final
EQUIV_INPUTS    := $(RTL) tools/tools.mk tools/equivalence.mk tools/strip_port.py

.PHONY: equivalence-final

$(eval $(call content_stamp,equivalence_final,$(FINAL_DIR)/$(DESIGN).v $(EQUIV_INPUTS),,$(FINAL_DIR)/$(DESIGN).odb))

$(EQUIV_FINAL_DIR)/pass: $(STAMPS)/equivalence_final.sum
	$(call run_equivalence,$(EQUIV_FINAL_DIR),$(FINAL_DIR)/$(DESIGN).v,$(SYNTH_DIR)/stages,$(RTL))
	touch $@

check_floorplan: $(PLACE_DIR)/placed.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(KIT_TECH_LEF) \
	    $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	    --placed $(PLACE_DIR)/placed.def

# Clock latency and skew of the routed block at each corner, and the SLVT
# share, which the base must keep to 25% (35% is the specification's limit,
# the rest is left to the ECO)
SLVT_LIMIT_PCT ?= 25

measure: $(FINAL_DIR)/clocks_slow.txt $(FINAL_DIR)/clocks_fast.txt
	python3 scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) $(FINAL_DIR)/$(DESIGN).def

# $(call clock_report_rule,FINAL_DIR,PERIOD_PS): registers, register files and
# clock gates of each clock at one corner
define clock_report_rule
$(1)/clocks_%.txt: $(1)/$(DESIGN).odb scripts/clock_report.tcl
	REPORT_CORNER=$$* REPORT_LIBS="$$(KIT_LIBS_$$(if $$(filter slow,$$*),SS,FF)) $(KIT_MACRO_LIBS)" \
	REPORT_DEF=$(1)/$(DESIGN).def REPORT_SPEF=$(1)/$(DESIGN).spef REPORT_OUT=$$@ CORE_PERIOD_PS=$(2) \
	    openroad -no_splash -exit scripts/clock_report.tcl > $(1)/clocks_$$*.log 2>&1
endef

$(eval $(call clock_report_rule,$(FINAL_DIR),$(CORE_PERIOD_PS)))

# Enable paths of the register files' clock gates at SS: placed, with ideal
# clocks, and routed, with the tree and the routed parasitics
.PHONY: gate-enables

gate-enables: $(PLACE_DIR)/gate_enables.txt $(FINAL_DIR)/gate_enables.txt

$(PLACE_DIR)/gate_enables.txt: $(PLACE_DIR)/placed.odb scripts/gate_enables.tcl
	REPORT_LIBS="$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)" REPORT_DEF=$(PLACE_DIR)/placed.def REPORT_OUT=$@ \
	    openroad -no_splash -exit scripts/gate_enables.tcl > $(@D)/gate_enables.log 2>&1

$(FINAL_DIR)/gate_enables.txt: $(FINAL_DIR)/$(DESIGN).odb scripts/gate_enables.tcl
	REPORT_LIBS="$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)" REPORT_DEF=$(FINAL_DIR)/$(DESIGN).def \
	REPORT_SPEF=$(FINAL_DIR)/$(DESIGN).spef REPORT_OUT=$@ \
	    openroad -no_splash -exit scripts/gate_enables.tcl > $(@D)/gate_enables.log 2>&1

# Hold buffers of the routed base by what they feed and where their chain
# starts
$(FINAL_DIR)/hold_buffers.txt: $(FINAL_DIR)/$(DESIGN).odb scripts/hold_buffers.py
	python3 scripts/hold_buffers.py $(FINAL_DIR)/$(DESIGN).v -o $@

measure: $(FINAL_DIR)/hold_buffers.txt

# Sign-off's worst setup and hold endpoints timed again on the routed base,
# once on the flow's SPEF and once on sign-off's, setup at the slow corner and
# hold at the fast one, with the committed SDC. CORRELATION_SIGNOFF names a
# sign-off output folder that holds at least the slack check. Each run starts
# afresh, since that folder lies outside the build's dependencies; -j2 runs
# two sessions at once.
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
CORRELATION_COUNT   ?= 20
CORRELATION_DIR     := $(FINAL_DIR)/correlation
CORRELATION_SESSIONS := $(foreach session,func_slow func_fast shift_fast,$(foreach spef,flow signoff,\
                          $(CORRELATION_DIR)/paths_$(session)_$(spef).txt))

correlation_sdc_func          := $(SDC_FUNC)
correlation_sdc_shift         := $(SDC_SHIFT)
correlation_spef_flow_slow    := $(FINAL_DIR)/$(DESIGN).spef
correlation_spef_flow_fast    := $(FINAL_DIR)/$(DESIGN).spef
correlation_spef_signoff_slow := $(CORRELATION_SIGNOFF)/parasitics/SS.spef
correlation_spef_signoff_fast := $(CORRELATION_SIGNOFF)/parasitics/FF.spef

.PHONY: timing-correlation

timing-correlation: $(FINAL_DIR)/correlation.txt

$(FINAL_DIR)/correlation.txt: $(CORRELATION_SESSIONS) scripts/timing_correlation.py FORCE
	python3 scripts/timing_correlation.py table --work $(CORRELATION_DIR) --def $(FINAL_DIR)/$(DESIGN).def \
	    --stage-setup $(FINAL_DIR)/final.paths.txt --stage-hold $(FINAL_DIR)/final.hold.txt \
	    --command "make timing-correlation CORRELATION_SIGNOFF=$(CORRELATION_SIGNOFF)" -o $@ > $(CORRELATION_DIR)/table.log

$(CORRELATION_DIR)/endpoints.tsv: $(FINAL_DIR)/$(DESIGN).odb scripts/timing_correlation.py FORCE
	mkdir -p $(@D)
	python3 scripts/timing_correlation.py endpoints --signoff $(CORRELATION_SIGNOFF) \
	    --count $(CORRELATION_COUNT) --out $(@D)

# One session for each mode, corner and SPEF: $* is MODE_CORNER_SPEF
correlation_word = $(word $(1),$(subst _, ,$*))

$(CORRELATION_DIR)/paths_%.txt: $(CORRELATION_DIR)/endpoints.tsv scripts/timing_correlation.tcl
	CORRELATION_MODE=$(call correlation_word,1) CORRELATION_CORNER=$(call correlation_word,2) \
	CORRELATION_SDC=$(correlation_sdc_$(call correlation_word,1)) \
	CORRELATION_SPEF=$(correlation_spef_$(call correlation_word,3)_$(call correlation_word,2)) \
	CORRELATION_ENDPOINTS=$< CORRELATION_DEF=$(FINAL_DIR)/$(DESIGN).def \
	CORRELATION_OUT=$@ CORRELATION_SDC_OUT=$(@D)/constraints_$*.sdc \
	    openroad -no_splash -exit scripts/timing_correlation.tcl > $(@D)/paths_$*.log 2>&1

# Through global placement and on to legal places, which the keep-out check
# needs, then equivalence and the floorplan check
flow-ci: place equivalence check_floorplan

early: $(PLACE_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/placed.def

clean-flow:
	rm -rf $(OUT)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Sign-off of the sources, the bench and its mutants; the four-state reset
# check; the register files' clock edges against their accesses; the flow
# through placement with equivalence, the floorplan check and
# the scan shift; the early sign-off of the placed design
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(OUT)/signoff_function
	$(MAKE) reset_check
	$(MAKE) reset-crossings
	$(MAKE) rf-activity-check
	$(MAKE) flow-ci
	$(MAKE) scan_check
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/placed.def

.PHONY: ci

# -----------------------------------------------------------------------------
# Reset, scan and register-file activity simulations
# -----------------------------------------------------------------------------

.PHONY: reset_check scan_check rf-activity rf-activity-check rf-gate-force

SIM_MODELS          := $(abspath $(sort $(wildcard models/*.sv)))

# Four-state run of the RTL through both resets. RESET_CHECK_RTL_DIR may name a
# copy of rtl/ to run the same check on.
RESET_CHECK_RTL_DIR ?= rtl
RESET_CHECK_DIR     := $(abspath $(OUT))/reset_check
RESET_CHECK_RTL     := $(abspath $(RESET_CHECK_RTL_DIR)/vmou_pkg.sv \
                         $(filter-out %/vmou_pkg.sv,$(sort $(wildcard $(RESET_CHECK_RTL_DIR)/*.sv))))

reset_check:
	rm -rf $(RESET_CHECK_DIR) && mkdir -p $(RESET_CHECK_DIR)
	$(call run_reset_check,$(RESET_CHECK_DIR),$(RESET_CHECK_RTL) $(SIM_MODELS) $(abspath sim/reset_check_tb.sv))

# Asynchronous reset assertions into logic that they do not reset, in the RTL,
# or in the netlist that RESET_CROSSINGS_NETLIST names with scan held off
RESET_CROSSINGS_LIST    := tests/cases/reset_crossings.txt
RESET_CROSSINGS_NETLIST ?=
RESET_CROSSINGS_DIR     ?= $(abspath $(OUT))/reset_crossings

.PHONY: reset-crossings

reset-crossings:
	rm -rf $(RESET_CROSSINGS_DIR) && mkdir -p $(RESET_CROSSINGS_DIR)
	status=0; \
	python3 scripts/reset_crossings.py --list $(RESET_CROSSINGS_LIST) --work $(RESET_CROSSINGS_DIR) \
	    $(if $(RESET_CROSSINGS_NETLIST),--netlist $(RESET_CROSSINGS_NETLIST) --liberty $(KIT_LIBS_SS) \
	    --macro-liberty $(KIT_MACRO_LIBS) --box 'ICG*' --hold scan_en=0,--rtl $(RTL) --models $(SIM_MODELS)) \
	    > $(RESET_CROSSINGS_DIR)/report.txt || status=1; \
	cat $(RESET_CROSSINGS_DIR)/report.txt; exit $$status

# Shift through every chain of the placed netlist, or of the netlist that
# SCAN_NETLIST names (the routed one, once it exists). The kit models its RVT
# cells only, so each flavour gets a renamed copy in the build folder.
SCAN_NETLIST        ?= $(PLACE_DIR)/placed.v
SCAN_CHAIN_REPORT   ?= $(PLACE_DIR)/scan_chains.txt
SCAN_CHAINS         := 9
SCAN_CHECK_DIR      := $(abspath $(OUT))/scan_check
KIT_CELL_MODELS     := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

scan_check: $(PLACE_DIR)/placed.odb
	rm -rf $(SCAN_CHECK_DIR) && mkdir -p $(SCAN_CHECK_DIR)
	python3 scripts/cell_models.py --netlist $(SCAN_NETLIST) -o $(SCAN_CHECK_DIR)/cells.v $(KIT_CELL_MODELS)
	python3 scripts/scan_lengths.py --chains $(SCAN_CHAIN_REPORT) --netlist $(SCAN_NETLIST) \
	    --count $(SCAN_CHAINS) -o $(SCAN_CHECK_DIR)/lengths.f
	$(call run_scan_check,$(SCAN_CHECK_DIR),$(SCAN_CHECK_DIR)/cells.v $(filter %/fakeregfile_64x64.sv \
	    %/fakeregfile_128x64.sv,$(SIM_MODELS)) $(abspath $(SCAN_NETLIST) sim/scan_check_tb.sv),$(SCAN_CHECK_DIR)/lengths.f)

# Accesses and clock edges of each register-file port in the workload's steady
# window, as sign-off runs the workload (no +seed, so the bench's default). The
# window is known only from the figures that the bench prints at the end, so a
# first run gives it and a second counts in it. The check holds the accesses
# to the committed table and the edges of each port to its accesses.
# RF_ACTIVITY_RTL_DIR may name a copy of rtl/ to run on.
RF_ACTIVITY_RTL_DIR ?= rtl
RF_ACTIVITY_DIR     ?= $(abspath $(OUT))/rf_activity
RF_ACTIVITY_TABLE   ?= runs/rf_activity.txt
RF_ACTIVITY_RUN     := +test=workload +period_ns=1.149
RF_ACTIVITY_FILES   := $(SIM_MODELS) \
                       $(abspath $(RF_ACTIVITY_RTL_DIR)/vmou_pkg.sv \
                         $(filter-out %/vmou_pkg.sv,$(sort $(wildcard $(RF_ACTIVITY_RTL_DIR)/*.sv)))) \
                       $(abspath tb/vmou_tb_pkg.sv tb/vmou_ref.sv tb/vmou_lsu_model.sv tb/vmou_reg_driver.sv \
                         tb/vmou_tb.sv tests/rf_activity.sv)
RF_ACTIVITY_LOGS    := --window-log $(RF_ACTIVITY_DIR)/window.log --log $(RF_ACTIVITY_DIR)/activity.log

rf-activity:
	rm -rf $(RF_ACTIVITY_DIR) && mkdir -p $(RF_ACTIVITY_DIR)
	$(call run_rf_activity,$(RF_ACTIVITY_DIR),$(RF_ACTIVITY_FILES),$(RF_ACTIVITY_RUN),window.log)
	python3 scripts/rf_activity.py window $(RF_ACTIVITY_DIR)/window.log -o $(RF_ACTIVITY_DIR)/window.args
	$(call run_rf_activity,$(RF_ACTIVITY_DIR),$(RF_ACTIVITY_FILES),$(RF_ACTIVITY_RUN) \
	    $$(cat $(RF_ACTIVITY_DIR)/window.args),activity.log)
	python3 scripts/rf_activity.py table $(RF_ACTIVITY_LOGS) -o $(RF_ACTIVITY_DIR)/table.txt

rf-activity-check: rf-activity
	python3 scripts/rf_activity.py table $(RF_ACTIVITY_LOGS) -o $(RF_ACTIVITY_DIR)/table.txt \
	    --check $(RF_ACTIVITY_TABLE)

# Each register-file clock gate with its enable forced low, then high, from
# time 0, against the bench's runs; forced high also against the activity
# check. A case with no force comes first and must pass both. The force goes on
# the gate cell's enable latch, because a force on the gate's enable port also
# holds the macro's own enable (RF_GATE_FORCE_POINT=port makes that force).
RF_GATE_FORCE_DIR   ?= $(abspath $(OUT))/rf_gate_force
RF_GATE_FORCE_TABLE ?= runs/rf_gate_force.txt
RF_GATE_FORCE_POINT ?= cell
RF_GATE_FORCE_JOBS  ?= 4
RF_GATE_FORCE_FILES := $(RF_ACTIVITY_FILES) $(abspath tests/rf_gate_force.sv)

rf-gate-force:
	rm -rf $(RF_GATE_FORCE_DIR) && mkdir -p $(RF_GATE_FORCE_DIR)
	$(call run_rf_gate_force,$(RF_GATE_FORCE_DIR),$(RF_GATE_FORCE_FILES),--table $(RF_GATE_FORCE_TABLE) \
	    --point $(RF_GATE_FORCE_POINT) --activity-table $(RF_ACTIVITY_TABLE) --jobs $(RF_GATE_FORCE_JOBS))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every result from the committed files to GDS for the base and the ECO
# database, the project's own checks on the routed designs (equivalence of the
# placed, routed and ECO netlists among them), the hand-off
# views, then the whole sign-off of both databases. Both sign-off runs are made
# before the status is given, so that one failure does not hide the other.
# SIGNOFF_FLAGS=--release runs them against the release bars.
SIGNOFF_FLAGS   ?=

signoff: finish pictures measure gate-enables eco measure-eco views
	$(MAKE) reset_check
	$(MAKE) reset-crossings
	$(MAKE) reset-crossings RESET_CROSSINGS_NETLIST=$(FINAL_DIR)/$(DESIGN).v RESET_CROSSINGS_DIR=$(abspath $(FINAL_DIR))/reset_crossings
	$(MAKE) reset-crossings RESET_CROSSINGS_NETLIST=$(ECO_DIR)/$(DESIGN).v RESET_CROSSINGS_DIR=$(abspath $(ECO_DIR))/reset_crossings
	$(MAKE) rf-activity-check rf-gate-force RF_GATE_FORCE_TABLE=$(abspath $(OUT))/rf_gate_force.txt
	$(MAKE) equivalence equivalence-final check_floorplan $(if $(PATCH),equivalence-patch)
	$(MAKE) scan_check SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_CHAIN_REPORT=$(CLOCK_DIR)/scan_chains.txt
	$(MAKE) scan_check SCAN_NETLIST=$(ECO_DIR)/$(DESIGN).v SCAN_CHAIN_REPORT=$(CLOCK_DIR)/scan_chains.txt
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

.PHONY: signoff

# -----------------------------------------------------------------------------
# Timing ECO to 909 MHz
# -----------------------------------------------------------------------------

# The ECO reads the base's final database and SPEF and writes its own views
# to $(BUILD)/vmou_eco, so the base's stages and views stay as they are.
ECO_PERIOD_PS   := 1100
ECO_OUT         := $(BUILD)/$(DESIGN)_eco
ECO_DIR         := $(ECO_OUT)/final
ECO_INPUTS      := $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef eco/eco.tcl $(SDC_FILES) \
                   flow/setup.tcl flow/settings.tcl flow/kit.mk tools/tools.mk tools/eco.mk tools/layout_run.tcl \
                   flow/corners.tcl flow/reports.tcl flow/clock_sinks.tcl flow/hold_wires.tcl

$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(ECO_PERIOD_PS),$(FINAL_DIR)/$(DESIGN).odb))

.PHONY: eco

eco: $(ECO_DIR)/$(DESIGN).gds $(ECO_DIR)/layout.png
	python3 scripts/slvt_share.py --limit 35 $(ECO_DIR)/$(DESIGN).def

$(ECO_DIR)/$(DESIGN).odb: $(STAMPS)/eco.sum
	mkdir -p $(@D)
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) ECO_OUT=$(abspath $(ECO_OUT)) $(call run_eco,eco/eco.tcl,$(@D)/eco.log)

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/$(DESIGN).odb flow/stream_gds.py
	python3 flow/stream_gds.py --def $(ECO_DIR)/$(DESIGN).def --tech $(KIT_LAYOUT_TECH) \
	    --lef $(ALL_LEFS) --gds $(KIT_CELL_GDS) --allow-empty 'fakeregfile_.*' --top $(DESIGN) \
	    -o $@ > $(ECO_DIR)/stream_gds.log 2>&1

$(ECO_DIR)/layout.png: $(ECO_DIR)/$(DESIGN).odb flow/layout_picture.py
	python3 flow/layout_picture.py --def $(ECO_DIR)/$(DESIGN).def --tech $(KIT_LAYOUT_TECH) \
	    --lef $(ALL_LEFS) -o $@ > $(ECO_DIR)/layout_picture.log 2>&1

# Clock latency and skew of the ECO database, at its own period
$(eval $(call clock_report_rule,$(ECO_DIR),$(ECO_PERIOD_PS)))

.PHONY: measure-eco

measure-eco: $(ECO_DIR)/clocks_slow.txt $(ECO_DIR)/clocks_fast.txt

# The ECO netlist against the frozen RTL
EQUIV_ECO_DIR   := $(abspath $(ECO_OUT))/equivalence

$(eval $(call content_stamp,equivalence_eco,$(ECO_DIR)/$(DESIGN).v $(EQUIV_INPUTS),,$(ECO_DIR)/$(DESIGN).odb))

$(EQUIV_ECO_DIR)/pass: $(STAMPS)/equivalence_eco.sum
	$(call run_equivalence,$(EQUIV_ECO_DIR),$(ECO_DIR)/$(DESIGN).v,$(SYNTH_DIR)/stages,$(RTL))
	touch $@

equivalence-final: $(EQUIV_FINAL_DIR)/pass $(EQUIV_ECO_DIR)/pass

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# GDS, abstract, netlist, parasitics, a Liberty model at each corner and the
# constraints of each mode, for the base and for the ECO database
VIEWS_DIR       := $(OUT)/views
ECO_VIEWS_DIR   := $(ECO_OUT)/views
VIEWS_INPUTS    := flow/views.tcl constraints/views.sdc $(SDC_FILES) flow/kit.mk tools/tools.mk tools/views.mk
VIEWS_FILES     := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
                   $(DESIGN).v $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

# The views that are kept in the repository, under views/, where sign-off
# compares them with those just built. GDS, netlist and SPEF are not kept.
KEPT_VIEWS      := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

.PHONY: views update-views

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(addprefix $(ECO_VIEWS_DIR)/,$(VIEWS_FILES))

update-views: views
	mkdir -p views/$(DESIGN) views/$(DESIGN)_eco
	cp $(addprefix $(VIEWS_DIR)/,$(KEPT_VIEWS)) views/$(DESIGN)/
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(KEPT_VIEWS)) views/$(DESIGN)_eco/

# $(call views_rules,VIEWS_DIR,FINAL_DIR,PERIOD_PS,STAMP)
define views_rules
$(call content_stamp,$(4),$(2)/$(DESIGN).odb $(VIEWS_INPUTS),$(3),$(2)/$(DESIGN).odb)

$(1)/$(DESIGN).gds: $(2)/$(DESIGN).gds
	mkdir -p $$(@D) && cp $$< $$@

$(1)/$(DESIGN).v $(1)/$(DESIGN).spef: $(1)/%: $(2)/$(DESIGN).odb
	mkdir -p $$(@D) && cp $(2)/$$* $$@

$(1)/$(DESIGN)_slow.lib $(1)/$(DESIGN).lef &: $(STAMPS)/$(4).sum
	$$(call run_views,slow,$(2),$(1),$(3),$(KIT_LIBS_SS),constraints/views.sdc,$(1)/$(DESIGN)_slow.lib $(1)/$(DESIGN).lef)

$(1)/$(DESIGN)_fast.lib: $(STAMPS)/$(4).sum
	$$(call run_views,fast,$(2),$(1),$(3),$(KIT_LIBS_FF),constraints/views.sdc,$$@)

$(1)/$(DESIGN)_func.sdc: $(STAMPS)/$(4).sum
	$$(call run_views,func,$(2),$(1),$(3),$(KIT_LIBS_SS),$(SDC_FUNC),$$@)

$(1)/$(DESIGN)_shift.sdc: $(STAMPS)/$(4).sum
	$$(call run_views,shift,$(2),$(1),$(3),$(KIT_LIBS_SS),$(SDC_SHIFT),$$@)
endef

$(eval $(call views_rules,$(VIEWS_DIR),$(FINAL_DIR),$(CORE_PERIOD_PS),views))
$(eval $(call views_rules,$(ECO_VIEWS_DIR),$(ECO_DIR),$(ECO_PERIOD_PS),eco_views))
