read_db $::env(RESULTS_DIR)/4_1_cts.odb
source flow/common/libraries.tcl
source flow/top/tree_constraints.tcl
source flow/top/clock_tree.tcl
source flow/top/port_buffers.tcl

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# ROUTE AND REPAIR
set congestion $::env(REPORTS_DIR)/5_1_congestion.rpt
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
repair_design
# Repair may have buffered tree nets, so the port registers are balanced again.
balance_port_registers $::env(PORT_SKEW_TARGET) clkbuf_port_route {
  detailed_placement
  global_route -congestion_report_file $congestion
  estimate_parasitics -global_routing
}
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $congestion

# NORTH CHANNEL
# The north pins cross the channel nearest mid-width, where only the edge pin
# layer and those above it are free, so its nets and any congestion in it
# are counted apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] ni {POWER GROUND} && [$box yMax] == [$die yMax]} {
    lappend pins [$box xMin]
  }
}
set channel [list [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
set spine_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
set crowded 0
set report [open $congestion]
foreach line [split [read $report] \n] {
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]
      && $x1 * $dbu >= [lindex $channel 0] && $x0 * $dbu <= [lindex $channel 1]
      && $y1 * $dbu > $spine_top} {
    incr crowded
  }
}
close $report

# REPORTS
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_global_route.rpt
set channel_report [open $report w]
puts $channel_report [format "north pins %d, from %.3f to %.3f um, congested gcells in their channel %d" \
  [llength $pins] [expr {[lindex $channel 0] / double($dbu)}] [expr {[lindex $channel 1] / double($dbu)}] $crowded]
close $channel_report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_balance $::env(REPORTS_DIR)/5_1_balance.txt

# PORT SKEW
check_port_skew
check_port_buffers global_route

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
write_def $::env(RESULTS_DIR)/5_1_global_route.def
