read_db $::env(RESULTS_DIR)/3_3_place.odb
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/top/clock_tree.tcl
source flow/top/handshake.tcl

set block [ord::get_db_block]

# PORT BUFFERS
# Every port meets a buffer of its own before any logic, as sign-off asks.
set gate [[[[$block findBTerm s_axis_tready] getNet] getFirstOutput] getInst]
unset_dont_touch [get_nets tready_port]
buffer_ports -inputs -outputs
if {$::env(FLOORPLAN) eq "row"} {
  claim_region_cells
}
detailed_placement

# HANDSHAKE PATH
# s_axis_tlast's input buffer drives the port gate alone, and a buffer beside
# it takes the port's other loads, so the path from s_axis_tlast to
# s_axis_tready is three cells and four short nets. These are kept as they
# are from here on. The path is timed against one register at both ends,
# and the flow's timer puts the early and the late derate on that
# register's clock at the two ends where sign-off does not, so repair would
# pad it for hold out of its setup budget.
source flow/top/handshake.tcl
set tlast_net [[$block findBTerm s_axis_tlast] getNet]
set input_buffer [[lindex [$tlast_net getITerms] 0] getInst]
set input_net [[$input_buffer findITerm Y] getNet]
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $input_net && [source_net $net] eq $input_net} {
    $iterm disconnect
    $iterm connect $input_net
  }
}
set others {}
foreach iterm [$input_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
    lappend others [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $others]} {
  set location [lmap value [$input_buffer getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  insert_buffer -buffer_cell $::env(TLAST_FANOUT_BUFFER) -load_pins $others -location $location \
    -buffer_name tlast_fanout -net_name tlast_fanout
}
if {$::env(FLOORPLAN) eq "row"} {
  claim_region_cells
}
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate_output [$iterm getNet]
  }
}
set tready_net [[$block findBTerm s_axis_tready] getNet]
set output_buffer [[$tready_net getFirstOutput] getInst]
if {[llength [$gate_output getITerms]] != 2 || [[$output_buffer findITerm A] getNet] ne $gate_output} {
  error "cts: [$gate getName] does not drive the output buffer of s_axis_tready alone"
}
set handshake [list $tlast_net $input_net $gate_output $tready_net]
set_dont_touch [get_nets [lmap net $handshake {string map {\\ {}} [$net getName]}]]
puts "cts: [llength $handshake] nets kept from s_axis_tlast to s_axis_tready, [llength $others] other loads of s_axis_tlast buffered"

# The path has 103 ps at the slow corner (833 - 330 - 375 - 25), so its
# input buffer, gate and output buffer are SLVT cells, as the specification's
# floorplan asks. The buffers take a fixed size, and repair leaves all three
# alone, since it would trade their flavour for slack that it can see.
set handshake_cells {}
foreach net [lrange $handshake 1 end] {
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  set fast [regsub {_(R|L)$} $master {_SL}]
  if {[regexp {^BUF} $master]} {
    set fast $::env(HANDSHAKE_BUFFER)
  }
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  if {$fast ne $master} {
    replace_cell $cell [get_lib_cells */$fast]
    puts "cts: [$inst getName] $master -> $fast"
  }
  lappend handshake_cells $cell
}
set_dont_touch $handshake_cells
detailed_placement

# ROOT
# clk runs from its north pin down the channel to a root buffer at the
# spine's mid-height, and the tree fans out from there along the spine.
set rows_low {}
set rows_high {}
# The clock station's rows at the north edge are no part of the spine.
foreach row [$block getRows] {
  if {[string match *_station* [$row getName]]} {
    continue
  }
  lappend rows_low [[$row getBBox] yMin]
  lappend rows_high [[$row getBBox] yMax]
}
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set root_y [expr {([tcl::mathfunc::min {*}$rows_low] + [tcl::mathfunc::max {*}$rows_high]) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net clk -location [list $root_x $root_y] \
  -buffer_name clkbuf_root -net_name clknet_root]
set root_name [get_full_name $root]
set_dont_touch $root
set root [$block findInst $root_name]

# CLOCK TREE
# The tree is built for the top's registers and clock gates alone. SRAMs and
# tiles join it afterwards.
set sram_pins [detach_sram_clocks]
set tile_pins [detach_tile_clocks]
set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis
set sram_buffers [attach_sram_clocks $sram_pins]

source flow/top/tree_constraints.tcl

# TILE BRANCHES
# The tree's own cells stay free for repair, the branches added by hand do not.
unset_dont_touch [get_cells $root_name]
set tile_buffers [balance_tile_clocks $tile_pins [[$root findITerm Y] getNet]]
set_dont_touch [get_cells [concat $root_name [lmap buffer [concat $tile_buffers $sram_buffers] {$buffer getName}]]]
detailed_placement

# CLOCK STATION
# Each clock pin drives one buffer in the station's top rows, right under the
# pin, which drives the channel's wire down to the tree. Every register of
# the clock moves by the same delay. The buffers join the station's group
# and are fixed on free sites by hand. The row floorplan has no station: its
# north pins lie on the spine, and the buffers take its two top rows.
set station_rows {}
foreach row [$block getRows] {
  if {[string match *_station* [$row getName]] || $::env(FLOORPLAN) eq "row"} {
    lappend station_rows [list $row [[$row getBBox] yMin]]
  }
}
set station_rows [lsort -decreasing -integer -index 1 $station_rows]
set station_group [$block findGroup clock_station]
if {$station_group eq "NULL" && $::env(FLOORPLAN) ne "row"} {
  error "cts: the clock station has no group"
}
if {[llength $station_rows] < 2} {
  error "cts: the clock station has [llength $station_rows] rows"
}
set port_master [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
set site_width [[[lindex $station_rows 0 0] getSite] getWidth]
foreach clock {clk pclk} entry [lrange $station_rows 0 1] {
  set row [lindex $entry 0]
  set row_box [$row getBBox]
  set pin [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  # Sites taken in the row by its end caps and taps
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set width [$port_master getWidth]
  set best {}
  for {set x [$row_box xMin]} {$x + $width <= [$row_box xMax]} {incr x $site_width} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    set distance [expr {abs($x + $width / 2 - $pin_x)}]
    if {$free && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $x]
    }
  }
  # The row floorplan's spine is full under the pins: the buffer goes right
  # under its pin, and the legalization after the port buffers makes room.
  if {$::env(FLOORPLAN) eq "row"} {
    set best [list 0 [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]]
  }
  if {$best eq ""} {
    error "cts: no free site for the $clock buffer in [$row getName]"
  }
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net $clock \
    -buffer_name clkbuf_port_$clock -net_name clknet_port_$clock]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
  $inst setLocation [lindex $best 1] [$row_box yMin]
  $inst setPlacementStatus [expr {$::env(FLOORPLAN) eq "row" ? "PLACED" : "FIRM"}]
  if {$station_group ne "NULL"} {
    $station_group addInst $inst
  }
  set_dont_touch $buffer
  set dbu [$block getDbUnitsPerMicron]
  puts [format "cts: %s drives %s at %.3f %.3f um" $clock [$inst getName] \
    [expr {double([lindex $best 1]) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
}


# PORT BUFFERS
# After the station's clock buffers, which take the sites under their pins.
source flow/top/port_buffers.tcl
keep_port_buffers
if {$::env(FLOORPLAN) eq "row"} {
  claim_region_cells
}
detailed_placement
check_port_buffers placement
if {$::env(FLOORPLAN) eq "row"} {
  fix_port_buffers
}

estimate_parasitics -placement
report_clock_balance $::env(REPORTS_DIR)/4_cts_balance_tree.txt

# REPAIR
repair_design
# Port registers early against the mean get delay buffers at their leaves.
balance_port_registers $::env(PORT_SKEW_TARGET) clkbuf_port_cts {
  detailed_placement
  estimate_parasitics -placement
}
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement -verbose
check_port_buffers cts

# REPORTS
estimate_parasitics -placement
report_clock_balance $::env(REPORTS_DIR)/4_cts_balance.txt
set report $::env(REPORTS_DIR)/4_cts.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_cell_usage >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def
