# -----------------------------------------------------------------------------
# asap7.mk
# ASAP7 kit views used in place
# -----------------------------------------------------------------------------

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the installed flow scripts and platforms)
endif

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# =============================================================================
# Physical views
# =============================================================================

TECH_LEF    := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS   := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC      := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules

SITE        := asap7sc7p5t
TAP_CELL    := TAPCELL_ASAP7_75t_R
TIE_HIGH    := TIEHIx1_ASAP7_75t_R H
TIE_LOW     := TIELOx1_ASAP7_75t_R L
BUFFER      := BUFx2_ASAP7_75t_R A Y

# =============================================================================
# Timing views
# =============================================================================

# The SS views are characterized at 0.63 V and 100 C (voltage_map VDD 0.63),
# which is the slow corner of the requirements.
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

LIBS_SS := $(call vt_libs,RVT,SS) $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS)
LIBS_FF := $(call vt_libs,RVT,FF) $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF)
LIBS_TT := $(call vt_libs,RVT,TT) $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT)

# From the clock tree on, each stage repairs the slow and fast corners at once
REPAIR_CORNERS := ss ff

# Flip-flops and clock gates come from RVT only, logic from RVT and LVT.
SYNTH_FLOP_LIB   := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SYNTH_LOGIC_LIBS := $(filter-out %SEQ_RVT_SS_nldm_220123.lib %SEQ_LVT_SS_nldm_220123.lib, \
                      $(call vt_libs,RVT,SS) $(call vt_libs,LVT,SS))

SRAM_LEFS        := $(LEF_DIR)/fakeram_256x64.lef \
                    $(LEF_DIR)/fakeram7_256x32.lef \
                    $(LEF_DIR)/fakeregfile_128x64.lef
SRAM_LIBS        := $(LIB_DIR)/fakeram_256x64.lib \
                    $(LIB_DIR)/fakeram7_256x32.lib \
                    $(LIB_DIR)/fakeregfile_128x64.lib

# =============================================================================
# Cell restrictions
# =============================================================================

# Fractional-drive cells are barred as in the platform, to ease routing.
# DFFHQx4 and DFFLQx4 have no scan twin, and flip-flops stay RVT.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* \
              *DF*_ASAP7_75t_L *DF*_ASAP7_75t_SL
SLVT_CELLS := *_ASAP7_75t_SL

# =============================================================================
# Clock tree, routing and layout
# =============================================================================

# LVT clock buffers; clusters kept small for the 60 ps clock-pin slew at TT
CTS_ROOT_BUFFER      := BUFx12_ASAP7_75t_L
CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     := 16
CTS_CLUSTER_DIAMETER := 40

# Margins of the flow's repair above sign-off: flat timing reads hold inside
# a block a few ps worse than the block alone
SETUP_MARGIN := 10
HOLD_MARGIN  := 12

FILL_CELLS   := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
