source scripts/flat_timing/read_design.tcl

# CONSTRAINTS
# The port budgets move no clock figure, so the constraints are read as
# before the tree, which spares the mean arrival over every register.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SKEW AND INSERTION DELAY
set dir $::env(TIMING_DIR)
report_clock_skew -setup -digits 1 > $dir/skew.rpt
report_clock_skew -hold -digits 1 >> $dir/skew.rpt
report_clock_latency -digits 1 > $dir/latency.rpt

# TREE PINS
# Walks the timing graph from each clock source through every pin that
# carries the clock, which stops at the clock pins of registers and macros.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set seen {}
set tree {}
set reached {}
foreach clock [all_clocks] {
  set queue [get_property $clock sources]
  set walked {}
  while {[llength $queue] > 0} {
    set pin [lindex $queue end]
    set queue [lreplace $queue end end]
    set name [get_full_name $pin]
    if {[dict exists $walked $name]} {
      continue
    }
    dict set walked $name 1
    dict lappend reached $name [get_name $clock]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend tree $pin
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
}

# SLEWS
set rows {}
foreach pin $tree {
  set name [get_full_name $pin]
  # The register files count among the registers as well, so the macros
  # are told apart first.
  if {[$pin is_top_level_port]} {
    set kind port
  } else {
    set cell [get_lib_cells -of_objects [$pin instance]]
    if {[get_property $cell is_memory]} {
      set kind macro
    } elseif {[dict exists $registers $name]} {
      set kind register
    } elseif {[string match ICG* [get_name $cell]]} {
      set kind gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } else {
      set kind other
    }
  }
  lappend rows [list [get_property $pin slew_max] $kind $name]
}
set file [open $dir/slews.txt w]
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts $file [format "%.2f %s %s" {*}$row]
}
close $file

# SPARE FLOPS
# The clocks whose trees reach each spare flop's clock pin.
set file [open $dir/spares.txt w]
foreach inst [get_cells -hierarchical spare_*_flop] {
  set name [get_full_name $inst]/CLK
  puts $file "$name [expr {[dict exists $reached $name] ? [join [dict get $reached $name] ,] : {none}}]"
}
close $file
