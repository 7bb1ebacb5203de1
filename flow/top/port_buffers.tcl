# PORT BUFFERS
# Each timed port of the top meets one buffer at its pin, which the repairs
# keep: an input drives it alone, and it alone drives an output. buffer_ports
# passes an input whose one load is already a buffer, wherever that buffer
# stands, and the repairs move and replace the buffers that it adds. In the
# layout of commit 5bdb0a7 the APB ports, whose pins sit on the north edge
# above the channel's placement blockage, met their first or last cell 90 um
# away on the spine. A Liberty model lumps such a wire into the
# pin's capacitance (15 fF at an input) and times the outside driver into
# that load and the wire behind the pin apart: the top's model read those
# inputs' hold up to 5.3 ps optimistic against the routed top (make
# views-check). With a buffer at the pin the model's boundary is one cell's
# pin, and an integrator's driver sees that pin alone.
#
# In the columns floorplan, north pins lie above the clock station, the
# only rows in their channel, so their buffers join the station's group;
# they are placed after the station's clock buffers, which take the sites
# under their pins. In the row floorplan every pin lies at the spine's rows.
# Clock ports have the station's buffers; nets already kept (the
# handshake's s_axis_tlast and s_axis_tready) are left as they are. The
# buffers that buffer_ports put at a pin stay as it sized them, and the ones
# added here are PORT_BUFFER. The scan ports (PORT_BUFFER_EXEMPT) are left
# out in the columns floorplan: their pins sit in the south outer channel,
# which has no rows, so their cells stand on the spine 90 um away, and their
# model reads 2 to 3 ps off in shift mode.

proc port_buffer_location {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Signal ports with a net that reaches a cell, clocks and exempt ports left out.
proc timed_ports {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] in {clk pclk}} {
      continue
    }
    set exempt 0
    foreach pattern $::env(PORT_BUFFER_EXEMPT) {
      if {[string match $pattern [$bterm getName]]} {
        set exempt 1
      }
    }
    if {$exempt} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    lappend found $bterm
  }
  return $found
}

proc port_distance {bterm inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [port_buffer_location $bterm] px py
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  expr {abs($x - $px) + abs($y - $py)}
}

# The port's own cell: an input's one load, or an output's driver where the
# port is its only load; "" where the net has other pins.
proc port_cell {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  return [[lindex $iterms 0] getInst]
}

proc keep_port_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup clock_station]
  set region [$block findRegion clock_station]
  if {($group eq "NULL" || $region eq "NULL") && $::env(FLOORPLAN) ne "row"} {
    error "port_buffers: the clock station has no group"
  }
  set kept 0
  set added 0
  set skipped 0
  foreach bterm [timed_ports] {
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} {
      incr skipped
      continue
    }
    set inst [port_cell $bterm]
    if {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]
        && [port_distance $bterm $inst] <= $::env(PORT_BUFFER_REACH)} {
      incr kept
    } elseif {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [string map {\\ {}} [$net getName]] \
        -location [port_buffer_location $bterm] -buffer_name port_in -net_name port_in]
      set inst [$block findInst [get_full_name $buffer]]
      incr added
    } elseif {$inst ne ""} {
      set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [string map {\\ {}} [$net getName]] \
        -location [port_buffer_location $bterm] -buffer_name port_out -net_name port_out]
      set inst [$block findInst [get_full_name $buffer]]
      incr added
    } else {
      error "port_buffers: [$bterm getName]'s net drives cells as well as the port"
    }
    set box [$bterm getBBox]
    if {$region ne "NULL"} {
      set station [lindex [$region getBoundaries] 0]
      if {[$box xMin] >= [$station xMin] && [$box xMax] <= [$station xMax] && [$box yMin] >= [$station yMin]} {
        $group addInst $inst
      }
    }
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
    set_dont_touch [get_nets [string map {\\ {}} [[$bterm getNet] getName]]]
  }
  puts "port_buffers: $kept port buffers kept where they stood, $added added at their pins, $skipped ports already kept"
}

# Fixes each port's own cell, the clock ports' buffers too, where
# legalization put it. In the row floorplan with 47.5 um of spine, the
# legalization after the tree's repairs moved 11 stream and kept-box port
# buffers 8 to 14 um from their pins. Release 1.0's layouts were built
# without this step.
proc fix_port_buffers {} {
  set fixed 0
  set block [ord::get_db_block]
  foreach bterm [concat [timed_ports] [$block findBTerm clk] [$block findBTerm pclk]] {
    set inst [port_cell $bterm]
    if {$inst ne ""} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "port_buffers: $fixed port cells fixed in place"
}

# Every timed port meets one cell of its own within PORT_BUFFER_REACH of its pin.
proc check_port_buffers {stage} {
  set failed 0
  set worst 0.0
  set count 0
  foreach bterm [timed_ports] {
    set net [$bterm getNet]
    set inst [port_cell $bterm]
    if {$inst eq ""} {
      puts "port_buffers: [$bterm getName]'s net has [llength [$net getITerms]] cell pins"
      incr failed
      continue
    }
    set distance [port_distance $bterm $inst]
    if {$distance > $::env(PORT_BUFFER_REACH)} {
      puts [format "port_buffers: %s meets %s %.1f um from its pin" [$bterm getName] [$inst getName] $distance]
      incr failed
    }
    set worst [expr {max($worst, $distance)}]
    incr count
  }
  if {$failed} {
    error "port_buffers: $failed of $count ports have no cell of their own at the pin after $stage"
  }
  puts [format "port_buffers: %d ports each meet one cell at most %.1f um from the pin after %s" \
    $count $worst $stage]
}
