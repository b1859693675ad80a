# =============================================================================
# equivalence.mk
# Equivalence of a netlist against the RTL
# =============================================================================

# $(call run_equivalence,WORK_DIR,NETLIST,STAGES,RTL_FILES)

# Proves the placed, routed or ECO netlist. eqcheck refuses paths through links
# and inputs in its working folder, so the inputs are copied one folder below a
# real working folder. The scan outputs are taken off both designs (in the
# netlist their nets stay as unread wires) and scan_en is held at 0. The
# synthesis stages guide the search past the clock tree, the hold and repair
# buffers, resized cells and the ECO's changes.
EQUIV_BUDGET_S := 3600

define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/netlist_full.v
cp -r $(3) $(1)/in/stages
$(GATESYN) ref --top $(DESIGN) $(foreach l,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS),--lib $(l)) \
    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1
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
