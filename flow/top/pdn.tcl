read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
source flow/common/libraries.tcl
source flow/common/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE STRAPS
# The spine's M5 straps continue the tiles' supply pins, ground first, so
# their width, spacing, pitch and offset come from a placed tile.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_NAME)} {
    set tile $inst
    break
  }
}
set edges {}
foreach mterm [[$tile getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        dict lappend edges [$mterm getSigType] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set ground [lsort -integer -index 0 [dict get $edges GROUND]]
set power [lsort -integer -index 0 [dict get $edges POWER]]
lassign [lindex $ground 0] first_left first_right
set strap_width [expr {($first_right - $first_left) / double($dbu)}]
set strap_pitch [expr {([lindex $ground 1 0] - $first_left) / double($dbu)}]
set strap_spacing [expr {([lindex $power 0 0] - $first_right) / double($dbu)}]
set first_centre [expr {[[$tile getBBox] xMin] + ($first_left + $first_right) / 2}]
set strap_offset [expr {(($first_centre - [[$block getCoreArea] xMin]) % ([lindex $ground 1 0] - $first_left)) / double($dbu)}]
puts [format "pdn: M5 straps %.3f wide, %.3f apart, pitch %.3f, offset %.3f" \
  $strap_width $strap_spacing $strap_pitch $strap_offset]

# CORE GRID
# Rails on M1 and M2, straps on M5 in the spine, M6 and M7 over the whole
# die, and a mesh on M8 and M9 under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins $::env(TOP_SUPPLY_LAYER)
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
# Sign-off's drop model draws each tile's whole current at the middle of its
# M5 supply straps, a point each. In the row floorplan that line lay 1.24 um
# of 0.12 um M5 from the nearest M6 strap, which read 6 mV of the top's
# 15.4 mV, so an M6 pair is centred on the tiles' mid-height there.
set m6_offset [expr {$::env(PDN_M6_PITCH) / 2}]
if {$::env(FLOORPLAN) eq "row"} {
  set middle [expr {([[$tile getBBox] yMin] + [[$tile getBBox] yMax] - 2 * [[$block getCoreArea] yMin]) / 2.0 / $dbu}]
  set pair [expr {$::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)}]
  set m6_offset [expr {fmod($middle - $pair / 2, $::env(PDN_M6_PITCH))}]
  puts [format "pdn: M6 pairs centred on y = %.3f um, offset %.3f um" $middle $m6_offset]
}
add_pdn_stripe -grid top -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $m6_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset [expr {$::env(PDN_M7_PITCH) / 2}] -extend_to_boundary
# The mesh's ground straps run under the ground bumps.
set core [$block getCoreArea]
foreach layer {M8 M9} origin [list [$core yMin] [$core xMin]] {
  set offset [expr {fmod($::env(BUMP_GROUND_OFFSET) - double($origin) / $dbu, $::env(PDN_MESH_PITCH))}]
  if {$offset < 0} {
    set offset [expr {$offset + $::env(PDN_MESH_PITCH)}]
  }
  add_pdn_stripe -grid top -layer $layer -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
    -pitch $::env(PDN_MESH_PITCH) -offset $offset -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default vias between M6 and M7, and between M8 and M9, break the cut
# spacing rules, so their cuts get a wider pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::env(PDN_M7_CUT_PITCH)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(PDN_M9_CUT_PITCH)

# TILES
# The tiles' M5 straps are their supply pins, crossed by the M6 straps.
define_pdn_grid -name tiles -macro -cells $::env(TILE_NAME) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# MACROS
# The macros' supply pins run on M4 across their width. The spine's M5 straps
# cross a register file only two or three times, which left its pins 1% below
# the cells around it, so the macros get M5 straps of their own at the pitch
# of their pins. The spine's straps keep no halo above and below a macro,
# because the halo row's rails would otherwise be fed only from the ends of
# a 34 um macro pair, which read 2.4% of drop.
define_pdn_grid -name macros -macro -cells [list $::env(GEOM_MACRO) $::env(SCORE_MACRO)] \
  -voltage_domains CORE -halo [list [lindex $::env(MACRO_HALO) 0] 0]
add_pdn_stripe -grid macros -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# BUILD
# The channels carry signals on M5, so the spine's M5 straps stop at the
# tiles. Blockages on M5 over the channels hold them back while the grid is
# built.
set layer [[ord::get_db_tech] findLayer M5]
set held {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getRoutingLevel] == [$layer getRoutingLevel] - 1} {
    lappend held [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# CONNECTIVITY
# M8 and M9 have no resistance in the platform, which the check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/2_2_pdn.odb
write_def $::env(RESULTS_DIR)/2_2_pdn.def
