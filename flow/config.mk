# Flow settings for smvd on ASAP7

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
THREADS      ?= 8

# Kit views
TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_LIST    = LVT RVT SLVT
VT_TAGS    = $(patsubst %VT,%,$(VT_LIST))
CELL_LEFS  = $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
MACRO_NAMES = fakeram_256x128 fakeram7_64x256
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# Liberty by corner
corner_libs = $(foreach t,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(t)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(t)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(t)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(t)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(t)VT_$(1)_nldm_211120.lib.gz)
SS_LIBS = $(call corner_libs,SS)
FF_LIBS = $(call corner_libs,FF)

# Synthesis
# Only the first Vt maps flip-flops, so registers and the clock tree start in LVT.
SYNTH_DFF_LIB   = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_TARGET_PS = 650
# Kept out of mapping: the platform's weak cells, scan flip-flops and clock gates (placed by the
# flow and the RTL), and flip-flops that have no scan version
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
# SLVT is held back for timing repair after the clock tree, within its 25% share
SLVT_CELLS      = *_ASAP7_75t_SL
TIEHI_CELL      = TIEHIx1_ASAP7_75t_L H
TIELO_CELL      = TIELOx1_ASAP7_75t_L L
FEEDTHROUGH_BUFFER = BUFx4_ASAP7_75t_L A Y

# Floorplan
# The outline is frozen with the RTL at 4e8bc98: a 2:1 die, a whole number of chip grid pitches
# wide, that held the synthesized cells and the SRAMs at 56% starting utilization. The core margin
# is three rows.
DIE_WIDTH        = 232.2
DIE_HEIGHT       = 116.1
CORE_MARGIN      = 0.81
CORE_UTILIZATION = 56
# Chip grid pitch of the M8 and M9 straps, with one VDD and one VSS strap in each. The die width
# is a whole number of pitches.
CHIP_GRID_PITCH  = 5.4
MACRO_HALO       = 2.16
EDGE_PIN_LAYERS  = M4 M6
NORTH_PIN_LAYER  = M5
SOUTH_PIN_LAYER  = M5
TAP_CELL         = TAPCELL_ASAP7_75t_L
TAP_DISTANCE     = 25

# Power grid
M7_STRAP_PITCH   = 5.4
M89_STRAP_WIDTH  = 1.6
# A rail end further than this from a stripe of its net gets an M5 strap of that net (um)
RAIL_END_REACH   = 0.7

# Scan
SCAN_CHAINS_CLK  = 8
SCAN_CHAINS_CFG  = 1

# Placement
PLACE_DENSITY    = 0.62
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER  = M4
SETUP_MARGIN_PS  = 0
