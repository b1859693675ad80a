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
SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(SYNTH_SOURCES)" SYNTH_LIBS="$(KIT_LIBS_SS)" \
SYNTH_MACRO_LIBS="$(KIT_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
SYNTH_KEEP_UNITS=$(SYNTH_KEEP_UNITS) CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) \
$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
endef

# $(call run_patch_synthesis,OUT_DIR,TOP,SOURCE,SDC): the gates of a
# functional patch, in the cells that layout repair may use, to OUT_DIR/TOP.v
define run_patch_synthesis
mkdir -p $(1)
$(GATESYN) --top $(2) $(foreach l,$(KIT_LIBS_SS),--lib $(l)) --threads $(THREADS) \
    $(foreach p,$(SYNTH_DONT_USE),--dont-use '$(p)') --sdc $(4) --same-polarity \
    -o $(1)/$(2).v $(3) > $(1)/$(2)_synth.log 2>&1
endef
