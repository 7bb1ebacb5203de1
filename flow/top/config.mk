# DESIGN
export DESIGN_NAME = ponderosa_nms
export VERILOG_FILES = $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f)
export SDC_FILE = constraints/ponderosa_nms.func.sdc
export SYNTH_RESETS = rst_n presetn

# HARDENED TILE AND MACROS
# The tile stays a black box with its timing view once one is built. The
# macros' views come last in synthesis, because the first view sets the units.
export SYNTH_BLACKBOXES = nms_tile
TILE_VIEW = $(wildcard $(BUILD)/nms_tile/views/nms_tile_slow.lib)
export SYNTH_EXTRA_LIBS = $(TILE_VIEW) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# LAYOUT VIEWS
# The layout needs the tile's abstract, which the tile flow writes.
TILE_VIEWS = $(BUILD)/nms_tile/views
export TILE_NAME = nms_tile
export GEOM_MACRO = fakeram7_128x64
export SCORE_MACRO = fakeregfile_64x64
export ADDITIONAL_LEFS = $(TILE_VIEWS)/$(TILE_NAME).lef \
  $(PLATFORM_DIR)/lef/$(GEOM_MACRO).lef \
  $(PLATFORM_DIR)/lef/$(SCORE_MACRO).lef
export SLOW_EXTRA_LIBS = $(TILE_VIEWS)/$(TILE_NAME)_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/$(GEOM_MACRO).lib \
  $(PLATFORM_DIR)/lib/NLDM/$(SCORE_MACRO).lib
FLOORPLAN_INPUTS = $(ADDITIONAL_LEFS) $(SLOW_EXTRA_LIBS) $(FAST_EXTRA_LIBS) flow/top/pins.tcl

# FLOORPLAN
# The script of the floorplan stage.
export FLOORPLAN_SCRIPT = floorplan
export TILE_CHANNEL_MAX = 10
# The clock station's rows at the north end of the clock channel, and its
# distance from the tiles on either side.
export STATION_ROWS = 16
export STATION_GAP = 0.5
export DIE_RATIO = 2
export SPINE_LOGIC_ROWS = 10
export MACRO_HALO = 1.08 0.27
export MACRO_PAIR_SITES = 4
export HOLD_BUFFERS_PER_INPUT = 5
export HOLD_BUFFER = BUFx2_ASAP7_75t_R
export PIN_BAND_DENSITY = 30
export CORE_MARGIN_SITES = 20
export TAP_DISTANCE = 25
export SIDE_PIN_LAYER = M4
export EDGE_PIN_LAYER = M5
export TOP_ROUTING_LAYER = M7
export TOP_SUPPLY_LAYER = M9

# POWER GRID
# The spine's M5 straps take the tile's width, spacing and pitch.
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 4.32
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.256
export PDN_M7_PITCH = 2.16
export PDN_M7_CUT_PITCH = 0.078
export PDN_MESH_WIDTH = 1.2
export PDN_MESH_SPACING = 1.3
export PDN_MESH_PITCH = 5
export PDN_M9_CUT_PITCH = 0.114
export PDN_MACRO_M5_PITCH = 1.536
export PDN_MACRO_M5_OFFSET = 0.6

# BUMPS
# Each supply has a bump every 40 um, ground at the die origin and power
# offset by 20 um in x and y, with 10 um pads.
export BUMP_PITCH = 40
export BUMP_GROUND_OFFSET = 0
export BUMP_POWER_OFFSET = 20
export BUMP_PAD = 10

# PLACEMENT
export PLACE_DENSITY = 0.60
export SPINE_UTILIZATION_MAX = 60
LAYOUT_CHECK = scripts/check_top_layout.tcl
LAYOUT_CHECK_INPUTS = scripts/layout/top_checks.tcl

# HANDSHAKE
# The buffer that takes s_axis_tlast's loads other than the port gate.
export TLAST_FANOUT_BUFFER = BUFx4f_ASAP7_75t_R
# The size of the SLVT input and output buffers on the path from s_axis_tlast
# to s_axis_tready.
export HANDSHAKE_BUFFER = BUFx6f_ASAP7_75t_SL

# SCAN
# Chains 0 to 3 run through the tiles first, chain 4 holds the pclk flops.
export SCAN_CHAINS = 5
export TILE_CHAINS = 4
export SCAN_PCLK_CHAIN = 4
export FIRST_STAGES = *first_stage*
# The entry flop of each tile chain, a plain flop in the RTL between the scan
# pin and the first tile.
export SCAN_PLAIN_FLOPS = scan_entry*

# CLOCK TREE
# Hold is repaired at the fast corner, so the stages behind the tree load both.
# The SRAMs have a typical view only, which serves both corners.
export TREE_CORNERS = slow fast
export FAST_EXTRA_LIBS = $(TILE_VIEWS)/$(TILE_NAME)_fast.lib \
  $(PLATFORM_DIR)/lib/NLDM/$(GEOM_MACRO).lib \
  $(PLATFORM_DIR)/lib/NLDM/$(SCORE_MACRO).lib
export CTS_MAX_SLEW = 60
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
export TILE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export CLOCK_DELAY_BUFFER = BUFx6f_ASAP7_75t_R
# The buffer under each clock pin in the clock station, which drives the
# channel's wire to the tree. A BUFx6f left 67.8 ps at the root's input.
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_R
# Each register file's buffer drives its two clock pins, 25 fF each. BUFx12f
# gave them 75 ps at the slow corner, BUFx24 takes that load under 60 ps for
# the same input load.
export SRAM_CLOCK_BUFFER = BUFx24_ASAP7_75t_R
# A tree buffer that feeds an SRAM's buffer has at least this drive.
export SRAM_FEED_MIN_DRIVE = 12
# Sign-off holds the port registers within 5% of the period of the mean
# clock arrival. The tree stages aim at 20 ps, which leaves room for routing
# and extraction, with up to six delay buffers in front of a leaf.
export PORT_SKEW_PERCENT = 5
export PORT_SKEW_TARGET = 20
export PORT_SKEW_ROUNDS = 6
# The timer reads as sign-off does (tools/hooks/layout.tcl), so repair leaves
# margins for the change from estimated to extracted wires.
export SETUP_MARGIN = 15
export HOLD_MARGIN = 5
export INPUT_HOLD_MARGIN = 10
# Every SRAM input may take a few hold buffers, more than the repair's
# default share of the cells.
export HOLD_BUFFER_PERCENT = 50
# Scripts that the stages source besides their own.
PLACE_INPUTS = flow/top/handshake.tcl
TREE_INPUTS = flow/top/clock_tree.tcl flow/top/handshake.tcl flow/top/port_buffers.tcl
# Each timed port meets one kept buffer within this many um of its pin
# (flow/top/port_buffers.tcl). The north pins' buffers stand in the clock
# station, up to its height (4.3 um) and half its width below the pin.
export PORT_BUFFER_REACH = 8
export PORT_BUFFER = BUFx3_ASAP7_75t_R
# Ports whose pins have no rows beside them (the south outer channel).
export PORT_BUFFER_EXEMPT = scan_en scan_in* scan_out*

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLOCK_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25

# FINISH
# Fillers come in every flavour, because a gap takes the flavour of its neighbours.
export FILL_CELLS = $(foreach vt,$(ASAP7_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# STREAM
# The tiles carry the layout of the tile's own run. The SRAM models have no
# layout, so their cells stay empty.
TILE_GDS = $(BUILD)/nms_tile/results/6_final.gds
export LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)
export STREAM_EMPTY_CELLS = $(GEOM_MACRO)|$(SCORE_MACRO)
STREAM_INPUTS = $(TILE_GDS)
BLOCK_GDS = $(TILE_NAME)=$(TILE_GDS)
GDS_CHECK = flow/top/check_gds.py

# ABSTRACT
# The hand-off views come from the routed top.
export ABSTRACT_SOURCE = 6_final

# FLOORPLAN
# The floorplan's own settings come last and override the ones above.
include flow/top/floorplan_$(FLOORPLAN).mk
