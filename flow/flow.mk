DESIGN                := djt
DESIGN_JSON           ?= design.json
BUILD_DIR             ?= build/$(DESIGN)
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

# synthesis, with flops from LVT, the first flavour
CLOCK_PERIOD_PS       := 889
DFF_LIB               := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ABC_DRIVER_CELL       := BUFx2_ASAP7_75t_L
ABC_LOAD_FF           := 3.898
TIEHI_CELL            := TIEHIx1_ASAP7_75t_L H
TIELO_CELL            := TIELOx1_ASAP7_75t_L L
BUFFER_CELL           := BUFx2_ASAP7_75t_L A Y

SYNTH_SETTINGS        := CLOCK_PERIOD_PS DFF_LIB ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL BUFFER_CELL

# floorplan
SITE                  := asap7sc7p5t
CORE_UTILIZATION      := 46
CORE_MARGIN           := 1.08
MACRO_COUNT           := 6
LANE0_MACROS          := u_lane0.u_sincos.* u_lane0.u_res.*
LANE1_MACROS          := u_lane1.u_res.* u_lane1.u_sincos.*
JET_MACROS            := u_jetlist.u_low.* u_jetlist.u_high.*
MACRO_PAIR_GAP        := 18
TAP_CELL_NAME         := TAPCELL_ASAP7_75t_L
MACRO_ROWS_HALO_X     := 2
MACRO_ROWS_HALO_Y     := 2
PASS_BAND_GAP         := 2
CORRIDOR_DENSITY      := 70
PASS_STAGE1           := u_passthru.u_stage1.*
PASS_STAGE2           := u_passthru.u_stage2.*
PASS_COLUMN_DENSITY   := 0.35
PIN_LAYERS_HORIZONTAL := M4 M6
PIN_LAYERS_VERTICAL   := M5 M7
SIGNAL_LAYERS         := M2-M7
CLOCK_LAYERS          := M4-M7

FLOORPLAN_SETTINGS    := SITE CORE_UTILIZATION CORE_MARGIN MACRO_COUNT LANE0_MACROS LANE1_MACROS JET_MACROS \
                         MACRO_PAIR_GAP TAP_CELL_NAME MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PASS_BAND_GAP \
                         CORRIDOR_DENSITY PASS_STAGE1 PASS_STAGE2 PASS_COLUMN_DENSITY PIN_LAYERS_HORIZONTAL \
                         PIN_LAYERS_VERTICAL SIGNAL_LAYERS CLOCK_LAYERS

# power grid
PDN_M7_PITCH          := 5.4
PDN_MESH_WIDTH        := 1.8
PDN_MESH_SPACING      := 1.2
PDN_MESH_PITCH        := 6.0
BUMP_PAD_UM           := 16

PDN_SETTINGS          := PDN_M7_PITCH PDN_MESH_WIDTH PDN_MESH_SPACING PDN_MESH_PITCH

# scan
SCAN_ENABLE           := scan_en
SCAN_DOMAINS          := clk 15 cfg_clk 1
SYNC_FIRST_STAGE      := *first_stage*
ASYNC_INPUTS          := rst_n cfg_rst_n cfg_req

SCAN_SETTINGS         := SCAN_ENABLE SCAN_DOMAINS SYNC_FIRST_STAGE ASYNC_INPUTS

# placement
PLACE_DENSITY         := 0.60
ROUTING_ADJUSTMENT    := 0.25

PLACE_SETTINGS        := PLACE_DENSITY ROUTING_ADJUSTMENT

export DESIGN DESIGN_JSON BUILD_DIR FLOW_HOME THREADS
export $(COMMON_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS)
