read_db $::env(RESULTS_DIR)/2_3_scan_swap.odb
source flow/common/libraries.tcl
source flow/common/constraints.tcl

set block [ord::get_db_block]

# CLOCK STATION
# Global placement runs without the clock station's rows, which come back
# right after it. With them it spreads the whole spine differently, and the
# tree built on that placement failed sign-off's port skew.
set station_rows {}
foreach row [$block getRows] {
  if {[string match *_station* [$row getName]]} {
    lappend station_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach row $station_rows {
  odb::dbRow_create $block {*}$row
}
puts "global_place: [llength $station_rows] clock station rows left out of global placement"

# HANDSHAKE
# The gate between s_axis_tlast and s_axis_tready gets a copy of its own for
# the port, placed next to the pins, and the buffers that placement put on
# either side of the gate go. The port path then stays two short nets while
# the gate's other loads are buffered as usual.
source flow/common/scan_chain.tcl
source flow/top/handshake.tcl

set output [$block findBTerm s_axis_tready]
set old [$output getNet]
set gate [[[source_net $old] getFirstOutput] getInst]
set input_net [[$block findBTerm s_axis_tlast] getNet]
set copy [odb::dbInst_create $block [$gate getMaster] tready_gate]
set port_net [odb::dbNet_create $block tready_port]
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  set pin [$copy findITerm [[$iterm getMTerm] getName]]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    $pin connect $port_net
  } elseif {[source_net $net] eq $input_net} {
    $pin connect $input_net
  } else {
    $pin connect $net
  }
}
$output disconnect
$output connect $port_net
remove_unread $old
global_connect
set pin [$output getBBox]
set core [$block getCoreArea]
$copy setLocation [$core xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]
$copy setPlacementStatus PLACED
if {$::env(FLOORPLAN) eq "row"} {
  claim_region_cells
}
set_dont_touch [get_nets tready_port]
puts "global_place: tready_gate copies [$gate getName] ([[$gate getMaster] getName]) next to s_axis_tready"

# PIN BANDS
# The bands beside the macro pins have kept their room. Their blockages go
# now, because the legal placement takes the taps under them for faults.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
