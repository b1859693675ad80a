# =============================================================================
# synthesis.mk
# Synthesis command
# =============================================================================

# $(call run_synthesis,OUT_DIR)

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
