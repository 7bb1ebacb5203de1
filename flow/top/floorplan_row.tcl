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

# ROW FLOORPLAN
# The tiles stand in one row along the south edge, tile 0 at the west end,
# each upright with its pin edge facing the spine, which runs along the north
# edge over the whole width. Each tile's bank (its two SRAM macros and their
# logic) lies in the spine right above it, so that the bank-to-tile paths
# stay short. The stream pins enter at the spine's west end, the kept boxes
# leave at its east end, and the clocks, APB and scan ports enter on the
# north edge, all next to the spine's rows.

# BLOCKS BY NAME
# Tile t is g_tile[t] and its two macros are in g_bank[t].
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
# Tiles repeat at a whole number of the straps' pitch p, the one nearest the
# tile width w plus ROW_CHANNEL, so every tile's straps and pins line up with
# the spine's. The channel c is that pitch less w, at most TILE_CHANNEL_MAX,
# and the end channels are c rounded down to the pin layer's tracks. With n
# tiles the die is W = 2 c + (n - 1)(w + c) + w wide and H = h + s tall, and
# W = DIE_RATIO x H sets the spine s in whole row pairs. The spine must hold
# the tallest macro with its halo, SPINE_LOGIC_ROWS rows of bank logic above
# and below it, and its two empty outer rows.
set column_step [lcm $strap_pitch [$edge_layer getPitch]]
set column_pitch [expr {round(($tile_width + $::env(ROW_CHANNEL) * $dbu) / double($column_step)) * $column_step}]
set channel [expr {$column_pitch - $tile_width}]
set outer [expr {($channel / [$edge_layer getPitch]) * [$edge_layer getPitch]}]
if {$channel <= 0 || $outer <= 0 || $channel > round($::env(TILE_CHANNEL_MAX) * $dbu)} {
  error "floorplan: the channel of [microns $channel] um between tiles [microns $tile_width] um wide is out of range"
}
set die_width [expr {2 * $outer + ($tile_count - 1) * $column_pitch + $tile_width}]
set spine_bottom [expr {(($tile_height + $row_height - 1) / $row_height) * $row_height}]
set spine_target [expr {double($die_width) / $::env(DIE_RATIO) - $spine_bottom}]
set spine_rows [expr {2 * int(round($spine_target / (2 * $row_height)))}]
set spine [expr {$spine_rows * $row_height}]
set die_height [expr {$spine_bottom + $spine}]
set spine_min [expr {$tallest + 2 * $halo_y + 2 * ($::env(SPINE_LOGIC_ROWS) + 1) * $row_height}]
set ratio [expr {double($die_width) / $die_height}]
puts [format "floorplan: %d tiles in a row, tile %s x %s um, pitch %s um, channel %s um, end channels %s um" \
  $tile_count [microns $tile_width] [microns $tile_height] [microns $column_pitch] \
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
# Rows run only through the spine. The spine's outer rows stay empty: the
# tiles cut the spine's M5 straps short of the lower one's rail, and the
# upper one lies under the north pins.
set margin [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set core_sites [expr {($die_width - 2 * $margin) / $site_width}]
set core_rows [expr {$die_height / $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] 0 \
    [microns [expr {$margin + $core_sites * $site_width}]] [microns [expr {$core_rows * $row_height}]]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $spine_bottom && [$box yMax] < $die_height} {
    continue
  }
  odb::dbRow_destroy $row
}

# TILES
dict for {index inst} $tiles {
  $inst setOrient R0
  $inst setLocation [expr {$outer + $index * $column_pitch}] 0
  $inst setPlacementStatus FIRM
}

# MACROS
# Each bank stands above its tile, centred on it: the score macro MY, a strip
# of ROW_BANK_STRIP of bank logic, the geometry macro R0, so that both pin
# edges face the strip. Between banks the spine's rows run its whole height,
# which leaves room for the wires along the spine and the clock root. The
# macros' x is on the sites, and their y on the rows and on the pin layer's
# tracks.
set score_width [$score_master getWidth]
set geom_width [$geom_master getWidth]
set strip [expr {(round($::env(ROW_BANK_STRIP) * $dbu) / $site_width) * $site_width}]
set bank_width [expr {$score_width + $strip + $geom_width}]
set y_step [lcm $row_height [$side_layer getPitch]]
for {set index 0} {$index < $tile_count} {incr index} {
  set tile_left [expr {$outer + $index * $column_pitch}]
  set cursor [expr {$tile_left + ($tile_width - $bank_width) / 2}]
  foreach {master_name orient gap} [list $::env(SCORE_MACRO) MY $strip $::env(GEOM_MACRO) R0 0] {
    set inst [dict get $macros $index $master_name]
    set master [$inst getMaster]
    set x [expr {$margin + (($cursor - $margin + $site_width - 1) / $site_width) * $site_width}]
    set y [snap [expr {$spine_bottom + ($spine - [$master getHeight]) / 2}] $y_step]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor [expr {$x + [$master getWidth] + $gap}]
  }
  if {$cursor > $tile_left + $tile_width} {
    error "floorplan: the macros of bank $index do not fit above their tile"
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
# The channels between the tiles and at both ends of the row carry nothing:
# no cells, and no wires on the layers under the edge pin layer.
set channels [list [list 0 0 $outer $spine_bottom] [list [expr {$die_width - $outer}] 0 $die_width $spine_bottom]]
for {set gap 1} {$gap < $tile_count} {incr gap} {
  set left [expr {$outer + ($gap - 1) * $column_pitch + $tile_width}]
  lappend channels [list $left 0 [expr {$left + $channel}] $spine_bottom]
}
foreach box $channels {
  odb::dbBlockage_create $block {*}$box
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$edge_layer getRoutingLevel]} {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
}

# UNIT REGIONS
# Each name of ROW_REGIONS, "module:edge:width", keeps that module's
# registers within width um of the spine's west or east end.
foreach entry $::env(ROW_REGIONS) {
  lassign [split $entry :] module edge width
  set span [expr {round($width * $dbu)}]
  if {$edge eq "west"} {
    set box [list 0 $spine_bottom $span $die_height]
  } else {
    set box [list [expr {$die_width - $span}] $spine_bottom $die_width $die_height]
  }
  set region [odb::dbRegion_create $block region_$module]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region region_$module]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: $count registers of $module within [microns $span] um of the $edge end"
}

# PINS
source flow/top/pins_row.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_HALO) 0] \
  -halo_width_y [lindex $::env(MACRO_HALO) 1]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
