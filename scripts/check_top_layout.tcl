source flow/common/cells.tcl
source scripts/layout/top_checks.tcl
read_def $::env(CHECK_DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio / $::env(DIE_RATIO) - 1) > 0.01} {
  fail [format "the die is %.4f : 1, not %s : 1 within 1%%" $ratio $::env(DIE_RATIO)]
}

# TILES
# North tiles are mirrored and south tiles upright, with the pin edge of
# each facing the spine between the rows.
set tiles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(TILE_NAME) && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  } elseif {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict lappend macros $index $inst
  } else {
    fail "block [$inst getName] is neither a tile nor a bank macro"
  }
}
set tile_count [dict size $tiles]
set columns [expr {($tile_count + 1) / 2}]
set rows {north {} south {}}
set spine_bottom [$die yMin]
set spine_top [$die yMax]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  if {$index % 2 == 0} {
    set side north
    set orient MX
    set pin_edge [$box yMin]
    set spine_top [expr {min($spine_top, [$box yMin])}]
    set outer_edge [expr {[$box yMax] == [$die yMax]}]
  } else {
    set side south
    set orient R0
    set pin_edge [$box yMax]
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    set outer_edge [expr {[$box yMin] == [$die yMin]}]
  }
  dict lappend rows $side [list [$box xMin] [$box xMax] $index]
  if {[$inst getOrient] ne $orient} {
    fail "tile $index is [$inst getOrient], not $orient"
  }
  if {!$outer_edge} {
    fail "tile $index does not reach the $side edge"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] > $pin_edge || [$pin yMax] < $pin_edge} {
      fail "tile $index has [[$iterm getMTerm] getName] off the edge that faces the spine"
      break
    }
  }
}
if {$spine_top <= $spine_bottom} {
  fail "no spine between the tile rows"
}

# CHANNELS
# Column c holds tiles 2c and 2c + 1 above each other. With an odd count the
# south row ends early, and the rest of it is top logic, not a channel.
set channel_max [expr {round($::env(TILE_CHANNEL_MAX) * $dbu)}]
set channels {}
foreach side {north south} {
  set row [lsort -integer -index 0 [dict get $rows $side]]
  set edge [$die xMin]
  set column 0
  foreach tile $row {
    lassign $tile left right index
    if {$index / 2 != $column} {
      fail "tile $index sits in column $column of the $side row"
    }
    lappend channels [list $edge $left $side]
    set edge $right
    incr column
  }
  if {[llength $row] == $columns} {
    lappend channels [list $edge [$die xMax] $side]
  } else {
    set slot_left [lindex [lsort -integer -index 0 [dict get $rows north]] end 0]
    lappend channels [list $edge $slot_left $side]
  }
}
set widest 0
foreach channel $channels {
  lassign $channel left right side
  set widest [expr {max($widest, $right - $left)}]
  if {$right - $left > $channel_max || $right <= $left} {
    fail "a $side channel is [microns [expr {$right - $left}]] um wide, from [microns $left] um"
  }
}
set north [lsort -integer -index 0 [dict get $rows north]]
set south [lsort -integer -index 0 [dict get $rows south]]
foreach upper $north lower $south {
  if {$lower ne "" && [lindex $upper 0] != [lindex $lower 0]} {
    fail "tiles [lindex $upper 2] and [lindex $lower 2] do not share a column"
  }
}

# CLOCK STATION
# The rows named as the station stand at the north edge inside one channel
# between two north tiles, at most STATION_ROWS rows tall.
set station {}
foreach row [$block getRows] {
  if {[string match *_station* [$row getName]]} {
    set box [$row getBBox]
    if {$station eq ""} {
      set station [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $station x0 y0 x1 y1
      set station [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set row_height [[$row getSite] getHeight]
  }
}
if {$station eq ""} {
  fail "no clock station rows"
} else {
  lassign $station x0 y0 x1 y1
  if {$y1 != [$die yMax] || $y1 - $y0 > $::env(STATION_ROWS) * $row_height} {
    fail "the clock station [microns $x0] [microns $y0] [microns $x1] [microns $y1] um is not at the north edge within $::env(STATION_ROWS) rows"
  }
  set between 0
  foreach {left_tile right_tile} [concat {*}[lmap a $north b [lrange $north 1 end] {
      if {$b eq ""} continue
      list $a $b
    }]] {
    if {$x0 >= [lindex $left_tile 1] && $x1 <= [lindex $right_tile 0]} {
      set between 1
    }
  }
  if {!$between} {
    fail "the clock station [microns $x0] to [microns $x1] um is not inside a north channel"
  }
}

# TOP CELLS
# Standard cells stay in the spine, or in the empty south slot of an odd
# tile count, never in a channel, but for the clock station. It holds one
# buffer for each clock pin, driven by the pin alone, the buffers of the
# north signal pins (flow/top/port_buffers.tcl) and the buffers and
# inverters that repair put on their nets, with end caps and fillers.
set outside 0
set station_buffers {}
set station_others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    continue
  }
  if {$tile_count % 2 && [$box yMax] <= $spine_bottom && [$box xMin] >= $slot_left} {
    continue
  }
  if {$station ne "" && [$box xMin] >= [lindex $station 0] && [$box xMax] <= [lindex $station 2]
      && [$box yMin] >= [lindex $station 1]} {
    if {[regexp {^(TAPCELL|FILLER)} $master]} {
      continue
    }
    if {$master eq $::env(CLOCK_PORT_BUFFER)} {
      set input [[$inst findITerm A] getNet]
      set ports [lmap bterm [$input getBTerms] {$bterm getName}]
      if {[llength $ports] == 1 && [lindex $ports 0] in {clk pclk} && [llength [$input getITerms]] == 1} {
        lappend station_buffers [lindex $ports 0]
        continue
      }
    }
    lappend station_others $inst
    continue
  }
  incr outside
}
# A buffer or inverter in the station belongs to a north signal pin when one
# of its nets reaches that pin, or reaches another such cell in the station.
proc signal_port_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ni {clk pclk} && [$bterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}
set on_port {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $station_others {
    if {[dict exists $on_port [$inst getName]]
        || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set reached [signal_port_net $net]
      foreach other [$net getITerms] {
        if {[dict exists $on_port [[$other getInst] getName]]} {
          set reached 1
        }
      }
      if {$reached} {
        dict set on_port [$inst getName] 1
        set changed 1
        break
      }
    }
  }
}
foreach inst $station_others {
  if {![dict exists $on_port [$inst getName]]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) in the clock station is not a clock pin's buffer, a north pin's buffer, an end cap or a filler"
  }
}
puts "check: the clock station holds [dict size $on_port] cells of north signal pins"
if {$outside > 0} {
  fail "$outside cells lie outside the spine"
}
# The buffers come with the clock tree, so a placed layout has none yet.
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree && [lsort $station_buffers] ne {clk pclk}} {
  fail "the clock station holds buffers for '[lsort $station_buffers]', not one each for clk and pclk"
}
if {!$tree && [llength $station_buffers]} {
  fail "the clock station holds buffers before the clock tree"
}

# MACROS
# The two macros of a bank lie in the spine of their tile's column, R0 or
# MY, with their pin edges facing each other across the bank logic.
dict for {index pair} $macros {
  if {[llength $pair] != 2} {
    fail "bank $index has [llength $pair] macros"
    continue
  }
  set column_box [[dict get $tiles $index] getBBox]
  set facing {}
  foreach inst $pair {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      fail "macro [$inst getName] is $orient"
    }
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top \
        || [$box xMin] < [$column_box xMin] || [$box xMax] > [$column_box xMax]} {
      fail "macro [$inst getName] lies outside the spine of column [expr {$index / 2}]"
    }
    dict set facing $orient [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  }
  if {[dict size $facing] != 2 || [dict get $facing MY] >= [dict get $facing R0]} {
    fail "the macros of bank $index do not face each other"
  }
}

# PINS
# Each port group has its edge. s_axis_tlast and s_axis_tready are
# neighbours, and clk enters in the channel nearest mid-width.
set sides {
  west {s_axis_*}
  east {m_kept_*}
  north {apb_* pclk clk rst_n presetn}
  south {scan_*}
}
set top_level [[$tech findLayer $::env(TOP_ROUTING_LAYER)] getRoutingLevel]
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > $top_level} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
      set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" \
        : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
      if {$found ne $side} {
        fail "pin $name is on the $found edge, not the $side edge"
      }
      if {$side eq "west"} {
        lappend west_pins [list $name [expr {[$box yMin] + [$box yMax]}]]
      }
      if {$name eq "clk"} {
        set clk_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set west_order [lmap entry [lsort -integer -index 1 $west_pins] {lindex $entry 0}]
if {abs([lsearch $west_order s_axis_tlast] - [lsearch $west_order s_axis_tready]) != 1} {
  fail "s_axis_tlast and s_axis_tready are not neighbours"
}
set mid [expr {([$die xMin] + [$die xMax]) / 2}]
set nearest ""
foreach channel $channels {
  lassign $channel left right side
  if {$side eq "north" && $left > [$die xMin] && $right < [$die xMax]} {
    set distance [expr {abs(($left + $right) / 2 - $mid)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $left $right]
    }
  }
}
if {![info exists clk_x] || $nearest eq "" || $clk_x < [lindex $nearest 1] || $clk_x > [lindex $nearest 2]} {
  fail "clk does not enter in the north channel nearest mid-width"
}

# ROUTING LAYERS
check_routing_layers $block

# SCAN CHAINS
check_scan_chains $block $tiles

# VERDICT
puts [format "check: die %s x %s um (%.4f : 1), %d tiles, widest channel %s um, spine %s um" \
  [microns [$die dx]] [microns [$die dy]] $ratio $tile_count [microns $widest] \
  [microns [expr {$spine_top - $spine_bottom}]]]
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check passed"
