# ROW FLOORPLAN, SHARED BY BOTH LEVELS
# The tiles stand side by side in one row under a spine along the top's
# north edge. Nothing crosses the channels between them: every tile pin
# faces the spine, and the top's supply straps run above the tiles. The
# channel is the tiles' spacing, and the tile's width follows from it
# (flow/tile/floorplan.tcl).
export ROW_CHANNEL = 2
# The spine holds each tile's two SRAM macros, of which the 28 um tall
# register file sets its height, with halos, ten rows of bank logic above and
# below and an empty outer row at each edge: 28.000 + 2 x 0.270 + 22 x 0.270.
export ROW_SPINE_MIN = 34.48
