read_db $::env(RESULTS_DIR)/5_1_global_route.odb
source flow/common/libraries.tcl
source flow/top/tree_constraints.tcl

# DECAP
# A base with spares fills the rows' gaps here, before the router
# (flow/common/decap.tcl).
if {$::env(SPARES) eq "yes"} {
  source flow/common/decap.tcl
}

# DETAILED ROUTE
set markers $::env(REPORTS_DIR)/5_2_route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(TOP_ROUTING_LAYER) \
  -output_drc $markers -verbose 1

# MARKER REPAIR
# The signal nets that the router's last markers name lose their wires and
# are routed again, a few times at most. A row floorplan's top kept one V6
# cut spacing marker within a single net after the router's own passes.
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
  puts "route: repair round $round reroutes [llength $nets] nets: [lmap net $nets {$net getName}]"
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

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
