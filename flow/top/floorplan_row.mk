# ROW FLOORPLAN
# One row of tiles along the south edge under a spine along the north edge
# (flow/top/floorplan_row.tcl). The north pins lie on the spine's rows, so
# there is no clock station, and every port, the scan ports included, meets
# a buffer at its pin.
include flow/common/floorplan_row.mk
export FLOORPLAN_SCRIPT = floorplan_row
FLOORPLAN_INPUTS = $(ADDITIONAL_LEFS) $(SLOW_EXTRA_LIBS) $(FAST_EXTRA_LIBS) flow/top/pins_row.tcl
# The bank logic's strip between each bank's two macros.
export ROW_BANK_STRIP = 20
# The north pins' span, centred on the gap between the two banks nearest
# mid-width.
export NORTH_PIN_SPAN = 16
# Units held at an end of the spine, as module:edge:width in um.
export ROW_REGIONS =
export PORT_BUFFER_EXEMPT =
# The die's area goal of release 1.1, which the layout check holds.
export DIE_AREA_MAX = 90000
LAYOUT_CHECK = scripts/check_top_layout_row.tcl
# The mesh's straps are wider than release 1.0's 1.2 um, on the same
# centres. The die is 198.72 um tall, so the ground bumps' row at y = 200 um
# lies off the die, and the spine's north rows draw their ground current
# from the row at y = 160 um: with 1.2 um straps they read 1.64% of drop.
# Straps of 1 um and more need 1 um of space (1.6 um with 0.9 broke it).
export PDN_MESH_WIDTH = 1.5
export PDN_MESH_SPACING = 1.0
