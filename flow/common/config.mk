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
