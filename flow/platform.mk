LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# technology and cells, LVT first
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS := L SL R
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# sram macros, typical view only
MACROS := fakeram_256x64 fakeram7_256x32
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# cell liberty of one corner (SS or FF) for every Vt
cell_libs = $(foreach vt,$(addsuffix VT,$(VT_TAGS)), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS := $(strip $(call cell_libs,SS) $(MACRO_LIBS))
FAST_LIBS := $(strip $(call cell_libs,FF) $(MACRO_LIBS))
TYPICAL_LIBS := $(strip $(call cell_libs,TT) $(MACRO_LIBS))

# parasitics and tracks
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
DRIVER_CELL := BUFx2_ASAP7_75t_R

# cell layouts and the layer map for the GDS
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
