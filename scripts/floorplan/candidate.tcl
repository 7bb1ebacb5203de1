read_db $::env(CANDIDATE_DB)
source flow/common/libraries.tcl
source flow/top/tree_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(TOP_ROUTING_LAYER)
estimate_parasitics -global_routing

proc worst {kind args} {
  set paths [find_timing_paths -sort_by_slack -path_delay $kind {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

# OUTLINE
set die [$block getDieArea]
puts [format "candidate: die %.3f x %.3f um, %.0f um2" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]

# SLACK
puts "candidate: setup [worst max -corner slow] ps, hold [worst min -corner fast] ps"
set tile_inputs [get_pins {g_tile*/cand_* g_tile*/cfg_*}]
set tile_outputs [get_pins {g_tile*/wb_*}]
set tile_maxima [get_pins {g_tile*/max_*}]
set tile_kept [get_pins {g_tile*/kept_*}]
puts "candidate: bank to tile (cand, cfg) setup [worst max -corner slow -to $tile_inputs] ps, hold [worst min -corner fast -to $tile_inputs] ps"
puts "candidate: tile to bank (wb) setup [worst max -corner slow -through $tile_outputs] ps, hold [worst min -corner fast -through $tile_outputs] ps"
puts "candidate: turnaround, maxima out of the tiles (max) setup [worst max -corner slow -through $tile_maxima] ps"
puts "candidate: turnaround, kept box into the tiles (kept) setup [worst max -corner slow -to $tile_kept] ps"
foreach unit {u_reselect u_sequencer u_output u_loader} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet "$unit.*"] -filter "direction == input"]
  if {[llength $pins] == 0} {
    puts "candidate: $unit has no register pins"
    continue
  }
  puts "candidate: into $unit setup [worst max -corner slow -to $pins] ps"
}

# CLOCK PIN SLEW
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  foreach corner {slow} {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "candidate: clock-pin slew at most %.1f ps (%s)" $worst_slew $worst_pin]

# PORT CELLS
source flow/top/port_buffers.tcl
set worst_distance 0.0
set worst_port ""
foreach bterm [timed_ports] {
  set inst [port_cell $bterm]
  if {$inst eq ""} {
    puts "candidate: [$bterm getName] has no cell of its own"
    continue
  }
  set distance [port_distance $bterm $inst]
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_port [$bterm getName]
  }
}
puts [format "candidate: %d ports, first or last cell at most %.1f um from the pin (%s)" \
  [llength [timed_ports]] $worst_distance $worst_port]
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  set inst [[lindex [$net getITerms] 0] getInst]
  puts [format "candidate: %s drives %s, %.1f um from the pin" $clock $loads [port_distance [$block findBTerm $clock] $inst]]
}

# STATIC DROP
# The bumps of the committed list's kind, from the placed layout, with the
# timer's default switching activity: a figure to compare candidates by,
# not sign-off's workload.
set sources [open $::env(CANDIDATE_SOURCES)]
set text [read $sources]
close $sources
set net ""
set bumps {VDD {} VSS {}}
foreach line [split $text \n] {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set net $name
  } elseif {[regexp {\["\w+", ([\d.]+), ([\d.]+)\]} $line -> x y]} {
    dict lappend bumps $net [list $x $y]
  }
}
foreach net {VDD VSS} volts {0.7 0.0} {
  set file $::env(CANDIDATE_DIR)/$net.vsrc
  set channel [open $file w]
  foreach bump [dict get $bumps $net] {
    puts $channel [format "%s, %s, %s, %s" {*}$bump $::env(BUMP_PAD) $volts]
  }
  close $channel
  analyze_power_grid -net $net -corner slow -vsrc $file
}
