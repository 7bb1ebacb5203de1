# FLOORPLAN
# The flow builds one of two floorplans of the top and its tile. row is
# release 1.1's, one row of tall tiles under a spine along the north edge;
# columns is release 1.0's, four columns of two tiles about a spine across
# the middle. Each level's settings for a floorplan are in
# flow/LEVEL/floorplan_FLOORPLAN.mk.
DEFAULT_FLOORPLAN = row
export FLOORPLAN ?= $(DEFAULT_FLOORPLAN)

# SPARES
# With SPARES=yes the flow puts clusters of spare cells on a grid after
# global placement and decap cells into the rows' gaps before detailed
# routing, in both levels (flow/common/spares.mk): release 1.2's base, the
# default. SPARES=no builds release 1.1's, in build/row.
DEFAULT_SPARES = yes
export SPARES ?= $(DEFAULT_SPARES)

# BASE AND BUILD FOLDER
# The floorplan and the spare setting name the base. The default base builds
# in build, any other in build/BASE. The base also picks the layout hash
# file, the bump list and the bad inputs (Makefile).
base_name = $(1)$(if $(filter yes,$(2)),_spares)
DEFAULT_BASE = $(call base_name,$(DEFAULT_FLOORPLAN),$(DEFAULT_SPARES))
export BASE = $(call base_name,$(FLOORPLAN),$(SPARES))
export BUILD ?= $(if $(filter $(DEFAULT_BASE),$(BASE)),build,build/$(BASE))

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

ifeq ($(SPARES),yes)
include flow/common/spares.mk
endif
