PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC := $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE := asap7sc7p5t

# liberty by corner, the three threshold flavours
cell_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(call cell_libs,SS)
export FAST_LIBS := $(call cell_libs,FF)
export TYPICAL_LIBS := $(call cell_libs,TT)
export FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# the flow's own choice of cells
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export TAP_CELL := TAPCELL_ASAP7_75t_L
export KOGGE_STONE_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script

# final stage
export FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY := ^(fakeram|fakeregfile)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
