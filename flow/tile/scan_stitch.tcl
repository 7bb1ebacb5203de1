read_db $::env(RESULTS_DIR)/$::env(STITCH_SOURCE).odb
source flow/common/libraries.tcl
source flow/common/scan_chain.tcl

# CHAINS BY LOCATION
# The flops are cut into as many vertical strips as there are chains. Each
# chain runs down the west half of its strip from the pin edge and back up
# the east half, so it starts and ends near the scan pins.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set order [lmap entry [concat $down $up] {lindex $entry 0}]
  connect_chain $order scan_in\[$chain\] scan_out\[$chain\]
  puts "scan: chain $chain holds [llength $order] flops"
}
source flow/common/constraints.tcl

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
write_def $::env(RESULTS_DIR)/3_2_scan_stitch.def
