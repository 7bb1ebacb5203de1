# PIN GROUPS
# The stream enters at the spine's west end and the kept boxes leave at its
# east end; the scan ports sit above the stream on the west edge. The clocks
# and APB enter on the north edge, with clk near the middle of the group.
set sides {
  west {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready scan_en scan_in* scan_out*}
  east {m_kept_valid m_kept_data*}
  north {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite pclk presetn clk
    rst_n apb_prdata* apb_pready apb_pslverr}
}
set placed {}
dict for {side patterns} $sides {
  set ports {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend ports {*}[lsort -dictionary $group]
  }
  dict set placed $side $ports
}

# The score bits and the handshake sit in the middle of the stream's pins,
# next to the loader's compare, and s_axis_tlast beside s_axis_tready,
# because the path between them is combinational.
set west [dict get $placed west]
set scan_first [lsearch -glob $west scan_*]
set scan [lrange $west $scan_first end]
set stream [lrange $west 0 [expr {$scan_first - 1}]]
set data [lrange $stream 0 end-3]
set box [lrange $data 0 end-16]
set half [expr {[llength $box] / 2}]
dict set placed west [concat [lrange $box 0 [expr {$half - 1}]] [lrange $data end-15 end] \
  [lrange $stream end-2 end] [lrange $box $half end] $scan]
set count [llength [concat {*}[dict values $placed]]]
if {$count != [llength [$block getBTerms]] || [llength [lsort -unique [concat {*}[dict values $placed]]]] != $count} {
  error "pins: [llength [$block getBTerms]] ports, but $count in the pin groups"
}

# SPANS
# West and east pins take the spine's height. North pins take NORTH_PIN_SPAN
# centred on the gap between the two banks nearest mid-width, where the
# spine's rows run its whole height, and keep off the tracks of the spine's
# supply straps, which continue the tiles' (ground first).
set mid [expr {$die_width / 2}]
set best {}
for {set gap 1} {$gap < $tile_count} {incr gap} {
  set centre [expr {$outer + $gap * $column_pitch - $channel / 2}]
  if {$best eq "" || abs($centre - $mid) < abs($best - $mid)} {
    set best $centre
  }
}
set north_half [expr {round($::env(NORTH_PIN_SPAN) * $dbu / 2)}]
set side_margin [expr {4 * $row_height}]
set spans [list \
  west [list $side_layer $side_margin $spine_bottom $die_height] \
  east [list $side_layer $side_margin $spine_bottom $die_height] \
  north [list $edge_layer 0 [expr {$best - $north_half}] [expr {$best + $north_half}]]]

set ground_box {}
set power_box {}
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq $::env(EDGE_PIN_LAYER)} {
        if {[$mterm getSigType] eq "GROUND" && ($ground_box eq "" || [$shape xMin] < [lindex $ground_box 0])} {
          set ground_box [list [$shape xMin] [$shape xMax]]
        }
        if {[$mterm getSigType] eq "POWER" && ($power_box eq "" || [$shape xMin] < [lindex $power_box 0])} {
          set power_box [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
}
set strap_start [expr {$outer + [lindex $ground_box 0]}]
set strap_pair [expr {[lindex $power_box 1] - [lindex $ground_box 0]}]
set clearance [expr {2 * [$edge_layer getWidth]}]

# PLACEMENT
# Pins take every n-th free track of their span, centred in it.
dict for {side ports} $placed {
  lassign [dict get $spans $side] layer span_margin low high
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    if {$coordinate < $low + $span_margin || $coordinate > $high - $span_margin} {
      continue
    }
    if {$side eq "north"} {
      set phase [expr {($coordinate - $strap_start) % $strap_pitch}]
      if {$phase > $strap_pitch - $clearance || $phase < $strap_pair + $clearance} {
        continue
      }
    }
    lappend tracks $coordinate
  }
  set step [expr {[llength $tracks] / [llength $ports]}]
  if {$step < 1} {
    error "pins: [llength $ports] $side ports do not fit on [llength $tracks] tracks"
  }
  set index [expr {([llength $tracks] - 1 - $step * ([llength $ports] - 1)) / 2}]
  foreach port $ports {
    set track [microns [lindex $tracks $index]]
    switch $side {
      west {set location [list 0 $track]}
      east {set location [list [microns $die_width] $track]}
      north {set location [list $track [microns $die_height]]}
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -force_to_die_boundary
    incr index $step
  }
  puts "pins: [llength $ports] on the $side edge on [$layer getName], one every $step of [llength $tracks] tracks"
}
