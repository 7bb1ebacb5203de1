source flow/common/cells.tcl
source scripts/layout/top_checks.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

# The edge of an instance that every signal pin touches, or "" where the
# pins lie on more than one edge.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set common {west east south north}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set touched {}
    if {[$pin xMin] == [$box xMin]} {
      lappend touched west
    }
    if {[$pin xMax] == [$box xMax]} {
      lappend touched east
    }
    if {[$pin yMin] == [$box yMin]} {
      lappend touched south
    }
    if {[$pin yMax] == [$box yMax]} {
      lappend touched north
    }
    set common [lmap edge $common {if {$edge ni $touched} continue; set edge}]
  }
  return [expr {[llength $common] == 1 ? $common : ""}]
}

proc centre_distance {bterm inst} {
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0}]
  return [expr {(abs($dx) + abs($dy)) / $::dbu}]
}

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio / $::env(DIE_RATIO) - 1) > 0.01} {
  fail [format "the die is %.4f : 1, not %s : 1 within 1%%" $ratio $::env(DIE_RATIO)]
}
set area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
if {![info exists ::env(DIE_AREA_MAX)] || ![string is double -strict $::env(DIE_AREA_MAX)]} {
  fail "DIE_AREA_MAX gives no die area to check against"
} elseif {$area > $::env(DIE_AREA_MAX)} {
  fail [format "the die takes %.0f um2, over %s um2" $area $::env(DIE_AREA_MAX)]
}

# BLOCKS BY NAME
set tiles {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_NAME) && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tiles $index $inst
  } elseif {$master in [list $::env(SCORE_MACRO) $::env(GEOM_MACRO)]
      && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    if {[dict exists $macros $index $master]} {
      fail "bank $index has more than one $master"
    }
    dict set macros $index $master $inst
  } else {
    fail "block [$inst getName] is neither a tile nor a bank macro"
  }
}

# TILES
# The tiles stand upright on the south edge in index order from the west, one
# column pitch apart, with every pin on the north edge, which faces the spine.
set tile_count [dict size $tiles]
if {$tile_count == 0} {
  fail "no tiles"
}
set row {}
set spine_bottom [$die yMin]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  lappend row [list [$box xMin] [$box xMax] $index]
  set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  if {[$inst getOrient] ne "R0"} {
    fail "tile $index is [$inst getOrient], not R0"
  }
  if {[$box yMin] != [$die yMin]} {
    fail "tile $index stands at [microns [$box yMin]] um, not on the south edge"
  }
  if {[pin_edge $inst] ne "north"} {
    fail "tile $index has pins off its north edge, which faces the spine"
  }
}
set row [lsort -integer -index 0 $row]
set pitch ""
set position 0
foreach tile $row {
  lassign $tile left right index
  if {$index != $position} {
    fail "tile $index stands in place $position from the west"
  }
  if {$position > 0} {
    set step [expr {$left - [lindex $row [expr {$position - 1}] 0]}]
    if {$pitch eq ""} {
      set pitch $step
    } elseif {$step != $pitch} {
      fail "tile $index stands [microns $step] um from its west neighbour, not [microns $pitch] um"
    }
  }
  incr position
}

# SPINE
# The spine takes the die's height above the tiles. Its rows run there
# alone, the top one at most a row below the north edge, since the outer
# row is left empty.
set spine_top [$die yMax]
set rows_top ""
set stray {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    lappend stray [$site_row getName]
  }
  set row_height [[$site_row getSite] getHeight]
  set rows_top [expr {$rows_top eq "" ? [$box yMax] : max($rows_top, [$box yMax])}]
}
if {[llength $stray]} {
  fail "[llength $stray] rows lie outside the spine, among them [lindex $stray 0]"
}
if {$rows_top eq ""} {
  fail "the spine has no rows"
} elseif {$spine_top - $rows_top > $row_height} {
  fail "the spine's rows end [microns [expr {$spine_top - $rows_top}]] um below the north edge"
}

# CHANNELS
# Both end channels and every channel between tiles are at most
# TILE_CHANNEL_MAX wide, and those between tiles are all alike.
set channel_max [expr {round($::env(TILE_CHANNEL_MAX) * $dbu)}]
set channels {}
set edge [$die xMin]
foreach tile $row {
  lassign $tile left right
  lappend channels [list $edge $left]
  set edge $right
}
lappend channels [list $edge [$die xMax]]
set inner [lrange $channels 1 end-1]
foreach channel $channels {
  lassign $channel left right
  if {$right - $left > $channel_max || $right <= $left} {
    fail "a channel is [microns [expr {$right - $left}]] um wide, from [microns $left] um"
  }
}
set channel_width [expr {[llength $inner] ? [lindex $inner 0 1] - [lindex $inner 0 0] : 0}]
foreach channel $inner {
  lassign $channel left right
  if {$right - $left != $channel_width} {
    fail "the channel from [microns $left] um is [microns [expr {$right - $left}]] um wide, not [microns $channel_width] um"
  }
}

# TOP CELLS
# Every standard cell lies in the spine, none in a channel or over a tile.
set below {channels 0 tiles 0 outside 0}
set first {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
      && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    continue
  }
  set place outside
  if {[$box yMin] < $spine_bottom && [$box yMin] >= [$die yMin]} {
    set place tiles
    foreach channel $channels {
      if {[$box xMax] > [lindex $channel 0] && [$box xMin] < [lindex $channel 1]} {
        set place channels
      }
    }
  }
  dict incr below $place
  if {![dict exists $first $place]} {
    dict set first $place "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]] um"
  }
}
foreach {place text} {channels "in the channels" tiles "over the tiles" outside "outside the die"} {
  if {[dict get $below $place]} {
    fail "[dict get $below $place] cells lie $text, among them [dict get $first $place]"
  }
}

# MACROS
# Each bank stands in the spine above its tile and within its width: the
# score macro MY, the bank strip, the geometry macro R0, with their pin
# edges facing each other across the strip.
dict for {index inst} $tiles {
  if {![dict exists $macros $index]} {
    fail "tile $index has no bank"
  }
}
dict for {index pair} $macros {
  if {![dict exists $tiles $index]} {
    fail "bank $index has no tile"
    continue
  }
  if {[dict size $pair] != 2} {
    fail "bank $index has [dict size $pair] of its two macros"
    continue
  }
  set column_box [[dict get $tiles $index] getBBox]
  set order {}
  foreach {master orient} [list $::env(SCORE_MACRO) MY $::env(GEOM_MACRO) R0] {
    set inst [dict get $pair $master]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "macro [$inst getName] is [$inst getOrient], not $orient"
    }
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top
        || [$box xMin] < [$column_box xMin] || [$box xMax] > [$column_box xMax]} {
      fail "macro [$inst getName] lies outside the spine above tile $index"
    }
    lappend order [list [$box xMin] [$box xMax] [pin_edge $inst]]
  }
  lassign [lsort -integer -index 0 $order] west_macro east_macro
  if {[lindex $west_macro 1] > [lindex $east_macro 0]
      || [lindex $west_macro 2] ne "east" || [lindex $east_macro 2] ne "west"} {
    fail "the macros of bank $index do not face each other"
  }
}

# PINS
# Each port group has its edge and layer. West and east pins lie beside the
# spine, and s_axis_tlast and s_axis_tready are neighbours.
set sides {
  west {s_axis_* scan_*}
  east {m_kept_*}
  north {apb_* pclk presetn clk rst_n}
}
set layers [list west $::env(SIDE_PIN_LAYER) east $::env(SIDE_PIN_LAYER) north $::env(EDGE_PIN_LAYER)]
set edge_pins {west 0 east 0 north 0 south 0 inside 0}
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
  if {$side eq ""} {
    fail "pin $name belongs to no edge"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ne [dict get $layers $side]} {
      fail "pin $name is on $layer, not [dict get $layers $side]"
    }
    set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" \
      : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$found ne $side} {
      fail "pin $name is on the $found edge, not the $side edge"
    }
    if {$found in {west east} && ([$box yMin] < $spine_bottom || [$box yMax] > $spine_top)} {
      fail "pin $name at [microns [$box yMin]] um lies beside the tiles, not the spine"
    }
    if {$found eq "west"} {
      lappend west_pins [list $name [expr {[$box yMin] + [$box yMax]}]]
    }
  }
  if {[llength $boxes]} {
    dict incr edge_pins $found
  }
}
set west_order [lmap entry [lsort -integer -index 1 $west_pins] {lindex $entry 0}]
set tlast [lsearch -exact $west_order s_axis_tlast]
set tready [lsearch -exact $west_order s_axis_tready]
if {$tlast < 0 || $tready < 0 || abs($tlast - $tready) != 1} {
  fail "s_axis_tlast and s_axis_tready are not neighbours on the west edge"
}

# PORT CELLS
# Every signal port, the scan ports too, meets its first or last cell, a
# buffer, within PORT_BUFFER_REACH of its pin, and clk and pclk each drive one
# CLOCK_PORT_BUFFER there. The buffers come with the clock tree, so a placed
# layout is left out. An input that reaches no cell has no buffer to meet.
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
if {!$tree} {
  puts "check: the port cells are left for the routed layout"
} else {
  set reach $::env(PORT_BUFFER_REACH)
  set buffered 0
  set unused 0
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT" && $name ni {clk pclk}} {
      incr unused
      continue
    }
    if {[llength $iterms] != 1} {
      fail "port $name's net has [llength $iterms] cell pins"
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    set distance [centre_distance $bterm $inst]
    set wanted [expr {$name in {clk pclk} ? $::env(CLOCK_PORT_BUFFER) : "BUF*"}]
    if {![string match $wanted $master]} {
      fail "port $name meets [$inst getName] ($master), not its own buffer"
    } elseif {$distance > $reach} {
      fail [format "port %s meets %s %.1f um from its pin, over %s um" $name [$inst getName] $distance $reach]
    } else {
      incr buffered
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "check: %d ports meet their own buffer at most %.1f um from the pin, %d unused inputs meet no cell" \
    $buffered $farthest $unused]
}

# ROUTING LAYERS
check_routing_layers $block

# SCAN CHAINS
check_scan_chains $block $tiles

# VERDICT
set ends [lmap channel [list [lindex $channels 0] [lindex $channels end]] {
  microns [expr {[lindex $channel 1] - [lindex $channel 0]}]
}]
puts [format "check: die %s x %s um (%.4f : 1), %.0f um2, %d tiles at %s um pitch, channels %s um between tiles and %s and %s um at the ends, spine %s um, pins west %d east %d north %d" \
  [microns [$die dx]] [microns [$die dy]] $ratio $area $tile_count [microns [expr {$pitch eq "" ? 0 : $pitch}]] \
  [microns $channel_width] {*}$ends [microns [expr {$spine_top - $spine_bottom}]] \
  [dict get $edge_pins west] [dict get $edge_pins east] [dict get $edge_pins north]]
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check passed"
