# ASAP7 kit files and cell choices

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Threshold flavours
# RVT comes first, so flops and clock buffers are RVT cells. LVT is free for logic. SLVT stays out until a
# level needs it, which keeps it far below the 25% limit of the specification.
VT_FLAVOURS ?= R L

SC_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

cell_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

LIB_FILES_SS := $(call cell_libs,SS)
LIB_FILES_TT := $(call cell_libs,TT)
LIB_FILES_FF := $(call cell_libs,FF)

# SRAMs
# The kit gives them one typical view, which serves every corner.
SRAM_MASTERS := fakeram_256x64 fakeram7_128x64
SRAM_LEFS    := $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS    := $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx1 or x2, which the floorplan swaps for SDFHx1 or
# x2. Scan flops come in only through that swap, and layout may resize them afterwards. Fractional sizes
# are left out to ease routing, as in the kit's own flow, and latches, negative-edge and asynchronous
# flops are never wanted.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_DONT_USE := $(DONT_USE) SDF*

TAP_CELL    := TAPCELL_ASAP7_75t_R
SITE        := asap7sc7p5t
TRACKS_TCL  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL      := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
