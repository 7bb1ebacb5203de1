read_db $::env(RESULTS_DIR)/3_1_global_place.odb
source flow/common/libraries.tcl
source flow/common/spares.tcl

# SPARE GRID
# SPARE_COLUMNS by SPARE_ROWS clusters, each at the centre of its cell of an
# even grid over the core, all on clk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set points {}
for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
  for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
    lappend points [list \
      [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $width / $::env(SPARE_COLUMNS)}] \
      [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $height / $::env(SPARE_ROWS)}] clk]
  }
}
spare_place $points

write_db $::env(RESULTS_DIR)/3_2_spares.odb
write_def $::env(RESULTS_DIR)/3_2_spares.def
