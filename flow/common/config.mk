# FLOORPLAN
# The flow builds one of two floorplans of the top and its tile, each in a
# build folder of its own: the default in build, any other in
# build/FLOORPLAN. row is release 1.1's, one row of tall tiles under a spine
# along the north edge; columns is release 1.0's, four columns of two tiles
# about a spine across the middle. Each level's settings for a floorplan are
# in flow/LEVEL/floorplan_FLOORPLAN.mk.
DEFAULT_FLOORPLAN = row
export FLOORPLAN ?= $(DEFAULT_FLOORPLAN)
export BUILD ?= $(if $(filter $(DEFAULT_FLOORPLAN),$(FLOORPLAN)),build,build/$(FLOORPLAN))

# PLATFORM
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLACE_SITE = asap7sc7p5t

# CELLS
# The first flavour gives the flops, and with them the scan flops and taps.
export ASAP7_VTS = L R SL
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* DFFASRHQN* \
  DHL* DLL* SDFL* ICG*

# SLVT cells may make up at most 35% of each level.
export SLVT_LIMIT = 35

# TIMING
# Each stage sets the corners that it loads (flow/stages.mk).
export CORNERS = slow

# SCAN
export SCAN_ENABLE = scan_en
# Flops that stay plain in the scan swap, as a glob over instance names. The
# tile has none.
export SCAN_PLAIN_FLOPS =

# RUN
export NUM_CORES = $(FLOW_THREADS)
