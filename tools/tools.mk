# =============================================================================
# tools.mk
# Tool commands behind the flow's make targets
# =============================================================================

# The top Makefile names steps only; the commands that run them stand here.
#   gatesyn  synthesis, reference netlist for equivalence
#   laypnr   floorplan, power grid, placement (OpenROAD commands and odb)
#   eqcheck  equivalence of a netlist against the RTL

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# -----------------------------------------------------------------------------
# Synthesis: $(call run_synthesis,OUT_DIR)
# -----------------------------------------------------------------------------

# Registers stay LVT (DONT_USE bars RVT and SLVT flops); logic takes LVT and RVT,
# and SLVT is left to layout repair and the ECO.
SYNTH_DONT_USE   := $(DONT_USE) *_ASAP7_75t_SL
SYNTH_KEEP_UNITS := 50

define run_synthesis
mkdir -p $(1)
SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(KIT_LIBS_SS)" \
SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
SYNTH_KEEP_UNITS=$(SYNTH_KEEP_UNITS) CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) \
$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
endef

# -----------------------------------------------------------------------------
# Layout: $(call run_layout,STAGE,SCRIPT,LOG)
# -----------------------------------------------------------------------------

# The run record turns the end checks of tools/layout_run.tcl into the exit
# code, and --no-guess stops a run at a constraint that matches nothing. The
# flow's own checks run inside the scripts.
define run_layout
FLOW_STAGE=$(1) FLOW_SCRIPT=$(2) $(LAYPNR) -no_splash -threads $(THREADS) \
    --run-record $(basename $(3)).json --no-guess -exit tools/layout_run.tcl > $(3) 2>&1
endef

# -----------------------------------------------------------------------------
# Equivalence: $(call run_equivalence,WORK_DIR,NETLIST,STAGES)
# -----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so the
# inputs are copied one folder below a real working folder. The scan outputs
# are taken off both designs and scan_en is held at 0.
EQUIV_BUDGET_S := 3600

define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/netlist_full.v
cp -r $(3) $(1)/in/stages
$(GATESYN) ref --top $(DESIGN) $(foreach l,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS),--lib $(l)) \
    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1
python3 tools/strip_port.py scan_out < $(1)/in/netlist_full.v > $(1)/in/netlist.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS),'$(l)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['core_clk', 'cfg_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "report_json: 'report.json'" \
  > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1
endef

space := $(subst ,, )
comma := ,

# -----------------------------------------------------------------------------
# Simulation: $(call run_reset_check,WORK_DIR,FILES)
#             $(call run_scan_check,WORK_DIR,FILES,PLUSARG_FILE)
# -----------------------------------------------------------------------------

# poppy simulates in four states and exits 1 on $error. A run passes only with
# exit 0 and the harness's own PASS line, so that a run cut short fails. The
# netlist runs with the cells' timing paths and checks off (-nospecify).
POPPY ?= poppy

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

# -----------------------------------------------------------------------------
# ECO on a routed database: $(call run_eco,SCRIPT,LOG)
# -----------------------------------------------------------------------------

# The ECO ends with the finish stage's checks of tools/layout_run.tcl: legal
# places, supplies, a clean route, and setup and hold met.
define run_eco
FLOW_STAGE=finish FLOW_SCRIPT=$(1) $(LAYPNR) -no_splash -threads $(THREADS) \
    --run-record $(basename $(2)).json --no-guess -exit tools/layout_run.tcl > $(2) 2>&1
endef

# -----------------------------------------------------------------------------
# Block views: $(call run_views,KIND,FINAL_DIR,VIEWS_DIR,PERIOD_PS,LIBS,SDC,FILES)
# -----------------------------------------------------------------------------

# The timing model leaves out the exceptions that end at a clock or a port
# (LPN-0006): the bounds and hold false paths between the two clocks, and the
# one-period bounds on the quiet scan outputs. Those paths are then timed as
# plain clocked paths, which the tool takes as too tight rather than too loose,
# so the message may pass. The tool's own header line of each view, which names
# the tool and its build, is replaced by one that names the generator in the
# repository, so that a kept view reads the same on any build of the tool.
VIEWS_HEADER := generated by make views (flow/views.tcl) from the routed database, do not edit

define run_views
mkdir -p $(3)
VIEWS_KIND=$(1) VIEWS_FINAL=$(2) VIEWS_OUT=$(3) CORE_PERIOD_PS=$(4) VIEWS_LIBS="$(5)" \
VIEWS_SDC=$(6) $(LAYPNR) -no_splash -threads $(THREADS) --no-guess \
    --allow LPN-0006 -exit flow/views.tcl > $(3)/views_$(1).log 2>&1
sed -i -E '1s|generated-by: laypnr [^ ]+ source=[0-9a-f]+|$(VIEWS_HEADER)|' $(7)
head -qn1 $(7) | grep -c '$(VIEWS_HEADER)' | grep -qx $(words $(7))
endef
