# ROW FLOORPLAN
# The tile is tall and narrow, its width set by the channel and the top's
# outline (flow/tile/floorplan.tcl). Its longer perimeter takes a thinner
# margin ring than release 1.0's 20 sites and 4 rows, so that the tile's die
# stays under the outline goal with its core at 70%.
include flow/common/floorplan_row.mk
export TILE_CHANNEL = $(ROW_CHANNEL)
export SPINE_HEIGHT = $(ROW_SPINE_MIN)
export DIE_RATIO = 2
export CORE_MARGIN_SITES = 16
export CORE_MARGIN_ROWS = 3
