source flow/common/cells.tcl
source flow/common/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source flow/common/constraints.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc snap {value grid} {
  return [expr {int(round(double($value) / $grid)) * $grid}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# BLOCKS BY NAME
# Tile t is g_tile[t] and its two macros are in g_bank[t]. Column c holds
# tiles 2c (north) and 2c + 1 (south).
set tiles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq $::env(TILE_NAME) && [regexp {g_tile\\?\[(\d+)\\?\]} $name -> index]} {
    dict set tiles $index $inst
  } elseif {[$master getName] in [list $::env(GEOM_MACRO) $::env(SCORE_MACRO)] \
      && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set macros $index [$master getName] $inst
  } else {
    error "floorplan: block $name ([$master getName]) has no slot in the floorplan"
  }
}
set tile_count [dict size $tiles]
set columns [expr {($tile_count + 1) / 2}]
for {set index 0} {$index < $tile_count} {incr index} {
  if {![dict exists $tiles $index] || [dict size [dict get $macros $index]] != 2} {
    error "floorplan: tile $index or one of its two macros is missing"
  }
}

# SIZES
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile_master [$db findMaster $::env(TILE_NAME)]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set geom_master [$db findMaster $::env(GEOM_MACRO)]
set score_master [$db findMaster $::env(SCORE_MACRO)]
set tallest [expr {max([$geom_master getHeight], [$score_master getHeight])}]
lassign [lmap value $::env(MACRO_HALO) {expr {round($value * $dbu)}}] halo halo_y
set edge_layer [$tech findLayer $::env(EDGE_PIN_LAYER)]
set side_layer [$tech findLayer $::env(SIDE_PIN_LAYER)]

# TILE SUPPLY STRAPS
# The tile's straps on its pin layer start with ground. The spine's straps
# continue them, so a free track at a tile pin is free in the spine too.
set straps {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "GROUND"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $::env(EDGE_PIN_LAYER)} {
        lappend straps [$box xMin]
      }
    }
  }
}
set straps [lsort -integer $straps]
set strap_pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]

# OUTLINE
# Columns repeat at a whole number of the tile's strap pitch p, so every
# tile's straps and pins line up with the spine's. The channel c is the
# column pitch less the tile width w, at most TILE_CHANNEL_MAX, and the outer
# channels are c rounded down to the pin layer's tracks. With n columns and
# tile height h the die is W = 2 c + (n - 1)(w + c) + w wide and H = 2 h + s
# tall, and W = DIE_RATIO x H sets the spine s in whole row pairs. The spine
# must hold the tallest macro with its halo, SPINE_LOGIC_ROWS rows of bank
# logic above and below it, and its two empty outer rows.
#
# The 7 tiles of 99.630 x 89.640 um take n = 4 columns, the last with its
# south slot empty. With p = 2.976 um the column pitch is 36 p = 107.136 um,
# so c = 7.506 um (7.488 um outside). The die is 436.014 x 218.160 um
# (1.9986 : 1, 95,121 um2), and the spine 38.880 um (144 rows) against at
# least 28.000 + 2 x 0.270 + 22 x 0.270 = 34.480 um.
set column_step [lcm $strap_pitch [$edge_layer getPitch]]
set channel_max [expr {round($::env(TILE_CHANNEL_MAX) * $dbu)}]
set column_pitch [expr {(($tile_width + $channel_max) / $column_step) * $column_step}]
set channel [expr {$column_pitch - $tile_width}]
set outer [expr {($channel / [$edge_layer getPitch]) * [$edge_layer getPitch]}]
if {$channel <= 0 || $outer <= 0} {
  error "floorplan: no channel fits between tiles [microns $tile_width] um wide"
}
set die_width [expr {2 * $outer + ($columns - 1) * $column_pitch + $tile_width}]
set spine_bottom [expr {(($tile_height + $row_height - 1) / $row_height) * $row_height}]
set spine_target [expr {double($die_width) / $::env(DIE_RATIO) - $tile_height - $spine_bottom}]
set spine_rows [expr {2 * int(round($spine_target / (2 * $row_height)))}]
set spine [expr {$spine_rows * $row_height}]
set spine_top [expr {$spine_bottom + $spine}]
set die_height [expr {$spine_top + $tile_height}]
set spine_min [expr {$tallest + 2 * $halo_y + 2 * ($::env(SPINE_LOGIC_ROWS) + 1) * $row_height}]
set ratio [expr {double($die_width) / $die_height}]
puts [format "floorplan: %d tiles in %d columns, tile %s x %s um, column pitch %s um, channel %s um, outer channel %s um" \
  $tile_count $columns [microns $tile_width] [microns $tile_height] [microns $column_pitch] \
  [microns $channel] [microns $outer]]
puts [format "floorplan: die %s x %s um (%.4f : 1), %.0f um2, spine %s um (%d rows), at least %s um" \
  [microns $die_width] [microns $die_height] $ratio \
  [expr {double($die_width) * $die_height / ($dbu * $dbu)}] [microns $spine] $spine_rows [microns $spine_min]]
if {$spine < $spine_min} {
  error "floorplan: the spine of [microns $spine] um is under [microns $spine_min] um, so the tile outline must leave a taller spine"
}
if {abs($ratio / $::env(DIE_RATIO) - 1) > 0.01} {
  error "floorplan: the die is [format %.3f $ratio] : 1"
}

# DIE AND ROWS
# Rows run only through the spine, and with an odd tile count also through
# the empty south slot of the last column, which holds top logic. There are
# none under the tiles or in the channels. The spine's outer rows stay empty,
# because the tiles cut the spine's M5 straps short of their rails.
set margin [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set core_sites [expr {($die_width - 2 * $margin) / $site_width}]
set core_rows [expr {$die_height / $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] 0 \
    [microns [expr {$margin + $core_sites * $site_width}]] [microns [expr {$core_rows * $row_height}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# CLOCK STATION
# clk and pclk enter on the north edge in the channel nearest mid-width. The
# plan's port driver, a BUFx4, cannot drive the channel's 90 um down to the
# spine within the tree's slew, so a few rows at the channel's north end hold
# one buffer for each clock pin and the port buffers of the north inputs
# (flow/top/port_buffers.tcl), and nothing else: an exclusive region keeps
# every other cell out, and the clock tree stage adds those buffers to its
# group. The channel's obstructions stop a row short of the station, so that
# the power grid reaches the rail on its lower edge. A hard placement
# blockage did not keep global placement out.
set mid [expr {$die_width / 2}]
set best {}
for {set gap 1} {$gap < $columns} {incr gap} {
  set left [expr {$outer + ($gap - 1) * $column_pitch + $tile_width}]
  set distance [expr {abs($left + $channel / 2 - $mid)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $left]
  }
}
set station_gap [expr {round($::env(STATION_GAP) * $dbu)}]
set station_left [expr {$margin + (([lindex $best 1] + $station_gap - $margin + $site_width - 1) / $site_width) * $site_width}]
set station_right [expr {$margin + (([lindex $best 1] + $channel - $station_gap - $margin) / $site_width) * $site_width}]
set station_bottom [expr {$die_height - $::env(STATION_ROWS) * $row_height}]
set station [list $station_left $station_bottom $station_right $die_height]
puts "floorplan: clock station [microns $station_left] [microns $station_bottom] [microns $station_right] [microns $die_height] um"

set slot {}
if {$tile_count % 2} {
  set slot_left [expr {$outer + ($columns - 1) * $column_pitch}]
  set slot [list $slot_left 0 $die_width $spine_bottom]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $spine_bottom && [$box yMax] < $spine_top} {
    continue
  }
  if {[$box yMin] >= $station_bottom} {
    odb::dbRow_create $block [$row getName]_station [$row getSite] $station_left [$box yMin] \
      [$row getOrient] [$row getDirection] [expr {($station_right - $station_left) / $site_width}] $site_width
  }
  if {$slot ne "" && [$box yMax] < $spine_bottom} {
    set left [expr {((([lindex $slot 0] - $margin) + $site_width - 1) / $site_width) * $site_width + $margin}]
    odb::dbRow_create $block [$row getName]_slot [$row getSite] $left [$box yMin] \
      [$row getOrient] [$row getDirection] [expr {([$box xMax] - $left) / $site_width}] $site_width
  }
  odb::dbRow_destroy $row
}

# TILES
# North tiles are mirrored, so the pin edge of every tile faces the spine.
dict for {index inst} $tiles {
  set x [expr {$outer + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    $inst setOrient MX
    $inst setLocation $x $spine_top
  } else {
    $inst setOrient R0
    $inst setLocation $x 0
  }
  $inst setPlacementStatus FIRM
}

# MACROS
# Both macros of a bank face one strip of bank logic between them, the
# north bank in the west half of the column and the south bank in the east
# half: score MY, strip, geom R0, then geom MY, strip, score R0. The macros
# keep their pins on the left edge (R0) or the right (MY). Their x is on the
# sites, and their y on the rows and on the pin layer's tracks.
set score_width [$score_master getWidth]
set geom_width [$geom_master getWidth]
# The two geometry macros stand back to back, and their supply pins reach
# within 0.1 um of their backs, so they keep a few sites apart.
set pair_gap [expr {$::env(MACRO_PAIR_SITES) * $site_width}]
set strip [expr {(($tile_width - 2 * ($score_width + $geom_width) - $pair_gap) / (2 * $site_width) - 1) * $site_width}]
set y_step [lcm $row_height [$side_layer getPitch]]
for {set column 0} {$column < $columns} {incr column} {
  set cursor [expr {$outer + $column * $column_pitch}]
  foreach {index master_name orient gap} [list \
      [expr {2 * $column}] $::env(SCORE_MACRO) MY $strip \
      [expr {2 * $column}] $::env(GEOM_MACRO) R0 $pair_gap \
      [expr {2 * $column + 1}] $::env(GEOM_MACRO) MY $strip \
      [expr {2 * $column + 1}] $::env(SCORE_MACRO) R0 0] {
    if {![dict exists $macros $index]} {
      continue
    }
    set inst [dict get $macros $index $master_name]
    set master [$inst getMaster]
    set x [expr {$margin + (($cursor - $margin + $site_width - 1) / $site_width) * $site_width}]
    set y [snap [expr {$spine_bottom + ($spine - [$master getHeight]) / 2}] $y_step]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor [expr {$x + [$master getWidth] + $gap}]
  }
  if {$cursor > $outer + $column * $column_pitch + $tile_width} {
    error "floorplan: the macros of column $column do not fit under its tiles"
  }
}

# HOLD BUFFER ROOM
# Every macro input may need a few hold buffers once the clock tree is in,
# and they belong next to the pins. A band beside each pin edge is kept
# mostly empty in placement, sized for HOLD_BUFFERS_PER_INPUT buffers an input.
set buffer [$db findMaster $::env(HOLD_BUFFER)]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set free_share [expr {1.0 - $::env(PIN_BAND_DENSITY) / 100.0}]
set bands {}
dict for {index pair} $macros {
  dict for {master_name inst} $pair {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set area [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $buffer_area}]
    set width [expr {int(ceil($area / ($free_share * [$master getHeight]) / $site_width)) * $site_width}]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x1 [expr {[$box xMin] - $halo}]
      set x0 [expr {$x1 - $width}]
    } else {
      set x0 [expr {[$box xMax] + $halo}]
      set x1 [expr {$x0 + $width}]
    }
    set band [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $band setMaxDensity $::env(PIN_BAND_DENSITY)
    dict set bands $master_name "[microns $width] um for $inputs inputs"
  }
}
dict for {master_name band} $bands {
  puts "floorplan: pin band of $master_name $band"
}

# CHANNELS
# Channels carry only wires that cross them straight on the edge pin layer
# or above: no cells, and no wires on the layers below.
set channels {}
for {set gap 0} {$gap <= $columns} {incr gap} {
  if {$gap == 0} {
    set left 0
    set right $outer
  } else {
    set left [expr {$outer + ($gap - 1) * $column_pitch + $tile_width}]
    set right [expr {$gap == $columns ? $die_width : $left + $channel}]
  }
  lappend channels [list $left $spine_top $right $die_height]
  if {$slot eq "" || $right <= [lindex $slot 0]} {
    lappend channels [list $left 0 $right $spine_bottom]
  }
}
set channels [lmap box $channels {
  if {[lindex $box 0] == [lindex $best 1] && [lindex $box 3] == $die_height} {
    lreplace $box 3 3 [expr {$station_bottom - $row_height}]
  } else {
    set box
  }
}]
set station_region [odb::dbRegion_create $block clock_station]
$station_region setRegionType EXCLUSIVE
odb::dbBox_create $station_region {*}$station
set station_group [odb::dbGroup_create $station_region clock_station]
foreach box $channels {
  odb::dbBlockage_create $block {*}$box
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$edge_layer getRoutingLevel]} {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
}

# PINS
source flow/top/pins.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_HALO) 0] \
  -halo_width_y [lindex $::env(MACRO_HALO) 1]

# The station's end caps belong to it.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= [lindex $station 0] && [$box xMax] <= [lindex $station 2] && [$box yMin] >= [lindex $station 1]} {
    $station_group addInst $inst
  }
}

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
