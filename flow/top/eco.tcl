read_db $::env(ECO_START_DB)
source flow/common/libraries.tcl
source flow/top/tree_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
# A register by the start of its name, as the database keeps it (bus bits
# escaped).
proc eco_inst {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances begin with $prefix"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# The cell that drives a net, which must be of the given master.
proc eco_driver {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master [[$inst getMaster] getName]]} {
        error "eco: [$net getName] is driven by [[$inst getMaster] getName], not $master"
      }
      return $inst
    }
  }
  error "eco: [$net getName] has no driver"
}

# The buffer that drives an output port.
proc eco_port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [eco_driver $net BUF*]
}

# NETS OF THE BASE
# The APB block's registers as synthesis named them. Every flop has only QN,
# so each register's output net is its complement.
set read_select_3 [eco_inst {u_apb.read_select\[3\]$}]
set read_select_5 [eco_inst {u_apb.read_select\[5\]$}]
set list_status_26 [eco_inst {u_apb.list_status\[26\]$}]
set apb_reset [eco_inst {u_apb_reset.u_sync.q$}]
set not_read_status [eco_pin_net $read_select_3 QN]
set not_apb_reset_done [eco_pin_net $apb_reset QN]

# LIST_STATUS[31] takes the snapshot's overflow bit through an AO32 whose B
# pair is the capture, with the APB reset in it, and the overflow bit. The
# set term is that pair.
set capture_gate [eco_driver [eco_pin_net $list_status_26 D] AO32*]
set capture [eco_pin_net $capture_gate B1]
set snapshot_overflow [eco_pin_net $capture_gate B2]
eco_driver $snapshot_overflow INV*

# ID's read enable, complemented: the OR2 of the APB reset's buffer and
# read_select[5]'s QN.
set not_read_id ""
foreach iterm [[eco_pin_net $read_select_5 QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match OR2* [[$inst getMaster] getName]]} {
    set other [eco_pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    set buffer [eco_driver $other BUF*]
    if {[eco_pin_net $buffer A] eq $not_apb_reset_done} {
      set not_read_id [eco_pin_net $inst Y]
    }
  }
}
if {$not_read_id eq ""} {
  error "eco: no read enable of ID found"
}

# The read data of bits 3 and 8 leave through an inverter into the port's
# buffer. The new terms join at the inverter's input.
set data_3_buffer [eco_port_buffer {apb_prdata[3]}]
set data_8_buffer [eco_port_buffer {apb_prdata[8]}]
set not_data_3 [eco_pin_net [eco_driver [eco_pin_net $data_3_buffer A] INV*] A]
set not_data_8 [eco_pin_net [eco_driver [eco_pin_net $data_8_buffer A] INV*] A]

# SPARE CLUSTER
# The complete pclk cluster nearest the nets' drivers, measured from the
# middle of its flop.
set xs {}
set ys {}
foreach net [list $not_read_status $not_apb_reset_done $capture $snapshot_overflow $not_read_id $not_data_3 $not_data_8] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop$} [$inst getName] -> index]} {
    continue
  }
  if {[[eco_pin_net $inst CLK] getName] ne "pclk" && ![string match *pclk* [[eco_pin_net $inst CLK] getName]]} {
    continue
  }
  if {[[eco_pin_net $inst D] getName] ne "spare_${index}_lo"} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $index $distance]
  }
}
if {$best eq ""} {
  error "eco: no complete spare cluster on pclk"
}
set cluster [lindex $best 0]
puts [format "eco: drivers about (%.1f, %.1f) um, spare cluster %d at %.1f um" \
  [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $cluster [expr {[lindex $best 1] / $dbu}]]
set spare_flop [$block findInst spare_${cluster}_flop]
set not_seen [eco_pin_net $spare_flop QN]
set tie_low [$block findNet spare_${cluster}_lo]

# CHANGE
# seen is the flop's state and QN its complement.
#   seen_and_ready = NOR2(QN, APB reset)          seen, out of reset
#   next_low       = AOI22(capture, overflow, seen_and_ready, QN of read_select[3])
#   D              = INV(next_low)                set, or held unless STATUS is read
#   not_term       = INV(seen_and_ready)
#   apb_prdata[3]  = OAI22(not_term, QN of read_select[3], old data 3 low, 0)
#   apb_prdata[8]  = NAND2(old data 8 low, ID read enable low)
set new_nets {}
foreach name {seen_and_ready next_low next not_term read_data_3 read_data_8} {
  set net [odb::dbNet_create $block eco_overflow_$name]
  if {$net eq "NULL"} {
    error "eco: net eco_overflow_$name exists"
  }
  dict set new_nets $name $net
}
set changes [list \
  nor0 A $not_seen \
  nor0 B $not_apb_reset_done \
  nor0 Y [dict get $new_nets seen_and_ready] \
  aoi A1 $capture \
  aoi A2 $snapshot_overflow \
  aoi B1 [dict get $new_nets seen_and_ready] \
  aoi B2 $not_read_status \
  aoi Y [dict get $new_nets next_low] \
  inv0 A [dict get $new_nets next_low] \
  inv0 Y [dict get $new_nets next] \
  flop D [dict get $new_nets next] \
  inv1 A [dict get $new_nets seen_and_ready] \
  inv1 Y [dict get $new_nets not_term] \
  oai A1 [dict get $new_nets not_term] \
  oai A2 $not_read_status \
  oai B1 $not_data_3 \
  oai B2 $tie_low \
  oai Y [dict get $new_nets read_data_3] \
  nand0 A $not_data_8 \
  nand0 B $not_read_id \
  nand0 Y [dict get $new_nets read_data_8] \
]

# ROUTING STATE
# The global router follows the edits from here, and the touched nets lose
# their wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# A cell or net keeps its dont_touch, which is lifted only while a pin
# moves.
proc eco_move {iterm net} {
  upvar touched touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set nets [lsearch -all -inline -not [list $old $net] NULL]
  set keep [list [$inst isDoNotTouch] {*}[lmap item $nets {$item isDoNotTouch}]]
  foreach item [list $inst {*}$nets] {
    $item setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach item [list $inst {*}$nets] flag $keep {
    $item setDoNotTouch $flag
  }
  foreach item $nets {
    if {$item ni $touched} {
      lappend touched $item
    }
  }
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

set touched {}
foreach {role pin net} $changes {
  eco_move [[$block findInst spare_${cluster}_$role] findITerm $pin] $net
}

# The port buffers of bits 3 and 8 take the new read data.
eco_move [$data_3_buffer findITerm A] [dict get $new_nets read_data_3]
eco_move [$data_8_buffer findITerm A] [dict get $new_nets read_data_8]

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

# DETAILED ROUTE
# As in the route stage, the nets that the router's last markers name are
# routed again, a few times at most.
set markers $::env(REPORTS_DIR)/7_eco_route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_ROUTING_LAYER) \
  -output_drc $markers -verbose 1
proc marker_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
          }
        }
      }
    }
  }
  close $channel
  return $nets
}

for {set round 1} {$round <= 3} {incr round} {
  set nets [marker_nets $markers]
  if {[llength $nets] == 0} {
    break
  }
  puts "eco: repair round $round reroutes [llength $nets] nets: [lmap net $nets {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc $markers -verbose 1
}

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.rpt]
drt::check_drc -output_file $::env(REPORTS_DIR)/7_eco_drc.rpt
set routed_markers [llength [marker_nets $::env(REPORTS_DIR)/7_eco_drc.rpt]]
set checks [open $::env(REPORTS_DIR)/7_eco_checks.txt w]
puts $checks "antenna violations $antennas"
puts $checks "nets in markers $routed_markers"
close $checks
if {$antennas > 0 || $routed_markers > 0} {
  error "eco: $antennas antenna violations and $routed_markers nets in markers"
}

write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v

# TIMING ON EXTRACTED WIRES
exec env EXTRACT_DEF=$::env(RESULTS_DIR)/7_eco.def EXTRACT_SPEF=$::env(RESULTS_DIR)/7_eco.spef \
  openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl \
  > $::env(LOG_DIR)/7_eco_extract.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
set report $::env(REPORTS_DIR)/7_eco.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# NEW PATHS
# The snapshot's overflow bit into the new register, which the SDC bounds
# between the clocks, every path into the new register, and the read data
# of both bits to their ports, each at its worst for setup and hold.
set report $::env(REPORTS_DIR)/7_eco_paths.rpt
set snapshot_flop [eco_driver [eco_pin_net [eco_driver $snapshot_overflow INV*] A] SDF*]
set new_register [get_pins spare_${cluster}_flop/D]
set channel [open $report w]
close $channel
foreach delay {max min} {
  report_checks -path_delay $delay -from [get_pins [$snapshot_flop getName]/CLK] -to $new_register \
    -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay $delay -to $new_register -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay $delay -through [get_pins spare_${cluster}_oai/Y] -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay $delay -through [get_pins spare_${cluster}_nand0/Y] -format full_clock_expanded -digits 1 >> $report
}
