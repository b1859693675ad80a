# =============================================================================
# kit.mk
# ASAP7 views used by synthesis and layout
# =============================================================================

# The flow scripts' install, where the platform views lie
FLOW_HOME      ?= /opt/orfs/flow
KIT_DIR        ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR    := $(KIT_DIR)/lef

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------

# LVT comes first: flops, clock gates and clock buffers are LVT. Logic may take
# RVT and SLVT too, SLVT held to a quarter of the cells at closure.
KIT_VTS        := L R SL
KIT_VT_NAMES   := LVT RVT SLVT

# -----------------------------------------------------------------------------
# Slow corner Liberty (SS, 0.63 V, 100 C)
# -----------------------------------------------------------------------------

KIT_LIBS_SS    := $(foreach vt,$(KIT_VT_NAMES), \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# The register files have a typical view only; sign-off derates it by 10%.
KIT_MACROS     := fakeregfile_128x64 fakeregfile_64x64
KIT_MACRO_LIBS := $(foreach m,$(KIT_MACROS),$(KIT_LIB_DIR)/$(m).lib)

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

KIT_TECH_LEF   := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS  := $(foreach vt,$(KIT_VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(foreach m,$(KIT_MACROS),$(KIT_LEF_DIR)/$(m).lef)
KIT_RC         := $(KIT_DIR)/setRC.tcl
KIT_TRACKS     := $(KIT_DIR)/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Cells kept out of the netlist
# -----------------------------------------------------------------------------

# The platform's list (no xp or x1p sizes, no scan flops or clock gates from
# mapping), DFFHQx4, which has no scan twin, and flops or clock gates in RVT and
# SLVT. Scan flops come in by the swap after the floorplan.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DH*_ASAP7_75t_* DL*_ASAP7_75t_*

export KIT_LIBS_SS KIT_MACRO_LIBS KIT_TECH_LEF KIT_CELL_LEFS KIT_MACRO_LEFS KIT_RC KIT_TRACKS DONT_USE
