read_db $::env(RESULTS_DIR)/3_1_global_place.odb
source flow/common/libraries.tcl
source flow/common/spares.tcl

# SPARE GRID
# The spine's full-width bands under and over the macros each hold a line of
# clusters, SPARE_ROW_FROM_EDGE rows in from the spine's edge. The core's
# width is cut into SPARE_LINE_CLUSTERS equal parts: the south line has a
# cluster at the middle of each part, the north line one at each border
# between parts and at both ends, so that the two lines alternate. The
# SPARE_PCLK_CLUSTERS clusters nearest the mean place of the pclk flops are
# on pclk, the others on clk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set low {}
set high {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend low [$box yMin]
  lappend high [$box yMax]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set south [expr {[tcl::mathfunc::min {*}$low] / double($dbu) + ($::env(SPARE_ROW_FROM_EDGE) + 1) * $row_height}]
set north [expr {[tcl::mathfunc::max {*}$high] / double($dbu) - ($::env(SPARE_ROW_FROM_EDGE) + 1) * $row_height}]

# The pclk flops' mean place.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] eq "pclk"} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
if {[llength $xs] == 0} {
  error "spares: no flop on pclk"
}
set apb_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set apb_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
puts [format "spares: %d pclk flops about (%.1f, %.1f) um" [llength $xs] $apb_x $apb_y]

set points {}
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set parts $::env(SPARE_LINE_CLUSTERS)
set part [expr {($x1 - $x0) / $parts}]
for {set k 0} {$k < $parts} {incr k} {
  lappend points [list [expr {$x0 + ($k + 0.5) * $part}] $south]
}
for {set k 0} {$k <= $parts} {incr k} {
  lappend points [list [expr {$x0 + $k * $part}] $north]
}
set points [lmap point $points {
  lassign $point x y
  list $x $y [expr {abs($x - $apb_x) + abs($y - $apb_y)}]
}]
set nearest [lrange [lsort -real -index 2 $points] 0 [expr {$::env(SPARE_PCLK_CLUSTERS) - 1}]]
set points [lmap point $points {
  list [lindex $point 0] [lindex $point 1] [expr {$point in $nearest ? "pclk" : "clk"}]
}]
spare_place $points

write_db $::env(RESULTS_DIR)/3_2_spares.odb
write_def $::env(RESULTS_DIR)/3_2_spares.def
