# The top module is djt at every level. LEVEL names the level's settings file, flow/LEVEL.mk, and its build folder.
DESIGN                := djt
LEVEL                 ?= djt
DESIGN_JSON           ?= design.json
THREADS               ?= 8

$(if $(FLOW_HOME),,$(error FLOW_HOME must name the OpenROAD flow installation))
PLATFORM_DIR          := $(FLOW_HOME)/platforms/asap7
LIB_DIR               := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR               := $(PLATFORM_DIR)/lef

# kit views, in the flavours LVT, RVT and SLVT
corner_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

MACROS                := fakeram7_256x32 fakeregfile_64x64
SLOW_LIBS             := $(call corner_libs,SS)
FAST_LIBS             := $(call corner_libs,FF)
MACRO_LIBS            := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF              := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS             := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS            := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
DONT_USE_CELLS        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

COMMON_SETTINGS       := PLATFORM_DIR MACROS SLOW_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS

# the level's settings: the base's in flow/djt.mk, a derivative's as changes to them in a file of its own
include flow/$(LEVEL).mk

BUILD_DIR             ?= build/$(LEVEL)

export DESIGN DESIGN_JSON BUILD_DIR FLOW_HOME THREADS
export $(COMMON_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS)
export $(CTS_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) $(ROUTE_SETTINGS) $(ECO_ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINISH_SETTINGS) $(GDS_SETTINGS) $(VIEW_SETTINGS)
