source flow/common/cells.tcl
read_def $::env(NETLIST_DEF)

# Tap, filler and decap cells have no function.
set physical $::env(TAP_CELL_NAME)
foreach cells {FILL_CELLS DECAP_CELLS} {
  if {[info exists ::env($cells)]} {
    lappend physical {*}$::env($cells)
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
