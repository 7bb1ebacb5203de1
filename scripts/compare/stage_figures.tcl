# Figures of a level at placement and at global route, for comparing two
# builds of one floorplan: worst setup at the slow corner and hold at the
# fast, and from global route on the largest slew at a register clock pin
# and at any pin of the clock trees, at the slow corner.
set stage $::env(FIGURES_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source flow/common/libraries.tcl
set routed [expr {$stage ne "3_3_place"}]
if {$routed} {
  source flow/$::env(LEVEL)/tree_constraints.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(FIGURES_TOP_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(FIGURES_TOP_LAYER)
  estimate_parasitics -global_routing
} else {
  source flow/common/constraints.tcl
  estimate_parasitics -placement
}

proc worst {kind corner} {
  set paths [find_timing_paths -sort_by_slack -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts "figures $stage: setup [worst max slow] ps, hold [worst min fast] ps"

if {$routed} {
  set registers [all_registers -clock_pins]
  set slew 0.0
  foreach pin $registers {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  # Every pin that the clocks reach from their sources.
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
  }
  set seen {}
  set tree 0.0
  set where ""
  while {[llength $queue] > 0} {
    set pin [lindex $queue end]
    set queue [lreplace $queue end end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set value [get_property $pin slew_max]
    if {$value > $tree} {
      set tree $value
      set where $name
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        if {[sta::is_clock $next]} {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  puts [format "figures %s: register clock pin slew %.1f ps, clock tree slew %.1f ps at %s, slow corner" \
    $stage $slew $tree $where]
}
