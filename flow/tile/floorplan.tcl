source flow/common/cells.tcl
source flow/common/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source flow/common/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Scan replaces every flop after the floorplan, so the core is sized for the
# scan flops already.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx$drive$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]

# OUTLINE
# columns: the top's die is twice as wide as tall, with ceil(NUM_TILES / 2)
# columns of tiles above and below the spine and a channel beside every
# column. With tile width w, height h and area a, columns n, channel c and
# spine height s: n w + (n + 1) c = 2 (2 h + s) and w h = a, so
# 4 h^2 + (2 s - (n + 1) c) h - n a = 0.
#
# row: the top's die is twice as wide as tall, with the n tiles in one row
# under a spine along the north edge, a channel c between tiles and at both
# ends. Tiles repeat at a whole number k of the straps' pitch p, so the tile
# is k p - c wide and its rows hold the core area. The die is then
# W = (n - 1) k p + w + 2 c wide and W / 2 tall, and k is the smallest whose
# spine W / 2 - h is at least SPINE_HEIGHT.
set margin_x [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
if {$::env(FLOORPLAN) eq "row"} {
  set pitch $::env(PDN_STRAP_PITCH)
  set channel $::env(TILE_CHANNEL)
  set tiles $::env(NUM_TILES)
  set k 1
  while 1 {
    set sites [expr {int(floor(($k * $pitch - $channel) / $site_width + 1e-6)) - 2 * $::env(CORE_MARGIN_SITES)}]
    if {$sites > 0} {
      set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
      set width [expr {$sites * $site_width + 2 * $margin_x}]
      set die_top [expr {($tiles - 1) * $k * $pitch + $width + 2 * $channel}]
      set spine [expr {$die_top / $::env(DIE_RATIO) - $rows * $row_height - 2 * $margin_y}]
      if {$spine >= $::env(SPINE_HEIGHT)} {
        break
      }
    }
    incr k
  }
  puts [format "floorplan: row of %d tiles at %d straps' pitch (%.3f um), top die about %.1f x %.1f um, spine about %.1f um" \
    $tiles $k [expr {$k * $pitch}] $die_top [expr {$die_top / $::env(DIE_RATIO)}] $spine]
} else {
  set columns [expr {($::env(NUM_TILES) + 1) / 2}]
  set linear [expr {2.0 * $::env(SPINE_HEIGHT) - ($columns + 1) * $::env(TILE_CHANNEL)}]
  set height [expr {(-$linear + sqrt($linear * $linear + 16.0 * $columns * $core_area)) / 8.0}]
  set rows [expr {int(ceil($height / $row_height))}]
  set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
}

# DIE
# The margin is a whole number of rows and sites, so rows and tracks stay in step with the die origin.
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# PINS
source flow/tile/pins.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
