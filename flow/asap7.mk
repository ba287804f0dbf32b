# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM

# LIBERTY BY CORNER
# LVT comes first because the first library sets the time unit (ps) for synthesis.
VT_FLAVORS := LVT RVT SLVT
cell_libs = $(foreach vt,$(VT_FLAVORS), \
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SLOW := $(strip $(call cell_libs,SS))
LIBS_TYPICAL := $(strip $(call cell_libs,TT))
LIBS_FAST := $(strip $(call cell_libs,FF))
MACRO_LIBS := $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram_256x64.lib

# LEF
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# CELL CHOICE
# Flops without a scan twin are barred, and so are the scan flops themselves, which
# replace plain flops after the floorplan.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_*

export FLOW_HOME PLATFORM_DIR LIBS_SLOW LIBS_TYPICAL LIBS_FAST MACRO_LIBS
export TECH_LEF CELL_LEFS MACRO_LEFS TRACKS_TCL RC_TCL RCX_RULES DONT_USE_CELLS
