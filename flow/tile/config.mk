# DESIGN
export DESIGN_NAME = nms_tile
# The tile's sources in the order of the RTL file list, with the clock gate
# wrapper that it shares with the top.
export VERILOG_FILES = $(filter rtl/nms_pkg.sv rtl/tile/% rtl/nms_tile.sv rtl/top/nms_clock_gate.sv, \
  $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f))
export SDC_FILE = constraints/nms_tile.func.sdc
export SYNTH_RESETS = rst_n

# FLOORPLAN
# The script of the floorplan stage.
export FLOORPLAN_SCRIPT = floorplan
export CORE_UTILIZATION = 70
export NUM_TILES = $(shell sed -n 's/.*int NUM_TILES = \([0-9]*\);.*/\1/p' rtl/nms_pkg.sv)
# The spine holds each column's four SRAM macros, of which the 28 um tall
# register files set its height, with halos and rows of bank logic above and below.
export SPINE_HEIGHT = 45
export TILE_CHANNEL = 10
export CORE_MARGIN_SITES = 20
export CORE_MARGIN_ROWS = 4
# The pin edge runs east to west, so the pins need a vertical layer, and M5
# is the tile's highest.
export PIN_LAYER = M5
export TAP_DISTANCE = 25

# POWER GRID
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STRAP_PITCH = 2.976
export PDN_STRAP_OFFSET = 1.5

# PLACEMENT
export PLACE_DENSITY = 0.76
export PLACED_UTILIZATION_MAX = 78
LAYOUT_CHECK = scripts/check_tile_layout.tcl
export SCAN_CHAINS = 4

# CLOCK TREE
# Hold is repaired at the fast corner, so the stages behind the tree load both.
export TREE_CORNERS = slow fast
export CTS_MAX_SLEW = 60
# The timer reads as sign-off does (tools/hooks/layout.tcl), so repair leaves
# margins for the change from estimated to extracted wires.
export SETUP_MARGIN = 15
export HOLD_MARGIN = 5
export INPUT_HOLD_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLOCK_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25

# FINISH
# Fillers come in every flavour, because a gap takes the flavour of its neighbours.
export FILL_CELLS = $(foreach vt,$(ASAP7_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export ABSTRACT_SOURCE = 6_final

# STREAM
export LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# FLOORPLAN
# The floorplan's own settings come last and override the ones above.
include flow/tile/floorplan_$(FLOORPLAN).mk
