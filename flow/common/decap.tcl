# DECAP
# One fill pass, after the last detailed placement and before detailed
# routing, so that the router sees the cells: decap cells of every flavour,
# largest first, then fillers of every flavour for the gaps that no decap
# fits, and their supply pins on the grid.
set block [ord::get_db_block]
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
set decap {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP* $master]} {
    dict incr decap $master
  }
}
set count 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {master number} $decap {
  set m [[ord::get_db] findMaster $master]
  set area [expr {$area + $number * double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  incr count $number
  puts "decap: $number $master"
}
puts [format "decap: %d cells, %.1f um2" $count $area]
if {$count == 0} {
  error "decap: no decap cell placed"
}
