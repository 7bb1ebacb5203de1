source flow/common/libraries.tcl

# NETLISTS
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# PARASITICS
# Each instance of a hardened block takes the block's own SPEF under its path.
read_spef $::env(TIMING_SPEF)
set blocks {}
if {$::env(TIMING_BLOCK) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(TIMING_BLOCK)"]
  if {[llength $blocks] == 0} {
    error "no instance of $::env(TIMING_BLOCK) in $::env(TIMING_TOP)"
  }
}
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(TIMING_BLOCK_SPEF)
}

# ANNOTATION
# Objects named exactly so: the name is looked up as written and with each
# bracket escaped that is not yet, since a bracket is a wildcard. Reports
# escape an instance's brackets and get_full_name does not, so names are
# compared without backslashes.
proc exact_objects {command name} {
  regsub -all {\\?([][])} $name {\\\1} escaped
  set found {}
  foreach pattern [lsort -unique [list $name $escaped]] {
    foreach object [$command -quiet $pattern] {
      if {[string map {\\ {}} [get_full_name $object]] eq [string map {\\ {}} $name] && $object ni $found} {
        lappend found $object
      }
    }
  }
  return $found
}

# A SPEF leaves out nets without loads, so only a driver that has loads
# counts as missing. The search stops at the first 20 of these, as a block
# without parasitics lists all its drivers.
set report $::env(TIMING_DIR)/annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
set section ""
set counts {}
set listed {unannotated 0 partial 0}
set loaded {}
set checked 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict incr listed $section
    if {$section eq "unannotated" && [llength $loaded] < 20} {
      incr checked
      # A driver is a cell's output pin or an input port.
      set wires 0
      set pins [exact_objects get_pins $name]
      set ports [exact_objects get_ports $name]
      if {[llength $pins] == 1} {
        foreach vertex [$pins vertices] {
          set edges [$vertex out_edge_iterator]
          while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
              incr wires
            }
          }
          $edges finish
        }
      } elseif {[llength $ports] == 1} {
        # The port's net has the port's name; without one it reaches nothing.
        foreach net [exact_objects get_nets $name] {
          incr wires [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
      } else {
        error "annotation: the unannotated driver $name is neither one pin nor one port"
      }
      if {$wires > 0} {
        lappend loaded $name
      }
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    # Loads that a partly annotated driver misses
  } elseif {[string trim $line] ne ""} {
    error "annotation: unexpected line '$line' in $report"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [dict get $listed $section]} {
    error "annotation: the $section drivers in $report do not add up"
  }
}
set summary [open $::env(TIMING_DIR)/annotation.txt w]
puts $summary "blocks [llength $blocks]"
puts $summary "unannotated drivers [dict get $counts unannotated]"
puts $summary "unannotated loaded drivers [llength $loaded]"
puts $summary "unannotated drivers checked for loads $checked"
puts $summary "partially annotated drivers [dict get $counts partial]"
foreach name $loaded {
  puts $summary "unannotated loaded driver $name"
}
close $summary
if {[llength $loaded] > 0 || [dict get $counts partial] > 0} {
  error "annotation: [llength $loaded] loaded drivers without parasitics and [dict get $counts partial] partly annotated, see $report"
}
