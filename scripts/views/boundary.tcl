source scripts/flat_timing/read_design.tcl

# CONSTRAINTS
# The handed-over constraints hold the top's port budgets as numbers, so the
# top's ports keep the same budgets whether the tile is flat or a model.
read_sdc $::env(TIMING_SDC)

# TILE PINS
# The worst setup and hold path through each data pin of each tile, from a
# model pin or from the boundary of a flat tile.
set table [open $::env(TIMING_DIR)/boundary.tsv w]
set blocks [get_cells -filter "ref_name == $::env(BOUNDARY_CELL)"]
if {[llength $blocks] == 0} {
  error "boundary: no instance of $::env(BOUNDARY_CELL)"
}
source scripts/views/paths.tcl
foreach pin [get_pins -of_objects $blocks] {
  if {[get_property $pin is_clock]} {
    continue
  }
  puts $table [path_fields $pin]
}
close $table
report_worst_slack -max -digits 4 > $::env(TIMING_DIR)/worst.rpt
report_worst_slack -min -digits 4 >> $::env(TIMING_DIR)/worst.rpt
