source scripts/flat_timing/read_design.tcl

# SCAN ENABLE AT THE CLOCK GATES
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# in shift mode would leave every register behind a clock gate unclocked and
# move the port budgets' reference. The session reads a copy of the
# constraints that holds the scan flops' SE pins instead of the scan enable
# port, so the gates pass the clock as they do in the circuit.
set dir $::env(TIMING_DIR)
set ::scan_flop_enables {}
foreach pin [get_pins -quiet */SE] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend ::scan_flop_enables $pin
  }
}
set source [open $::env(TIMING_SDC)]
set text [read $source]
close $source
set enable $::env(SCAN_ENABLE)
set held "set_case_analysis\\s+(1|one)\\s+\\\[get_ports \\{?$enable\\}?\\\]"
if {[regsub -all -line $held $text {set_case_analysis \1 $::scan_flop_enables} text]} {
  puts "views: $enable held at 1 on [llength $::scan_flop_enables] scan flop pins, not at the clock gates"
}
set copy [open $dir/session.sdc w]
puts $copy $text
close $copy

# CONSTRAINTS
# The committed constraints take their port budgets from the built tree, and
# a handed-over copy has them as numbers, so both read the same way.
set ::clock_tree_built 1
read_sdc $dir/session.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $dir/constraints.sdc
set source [open $dir/constraints.sdc]
set written [read $source]
close $source

# A name is looked up as written and with its brackets escaped, and only an
# object of exactly that name counts.
proc find_object {name} {
  set command [expr {[string first / $name] >= 0 ? "get_pins" : "get_ports"}]
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    foreach object [$command -quiet $pattern] {
      if {[get_full_name $object] eq $name} {
        return $object
      }
    }
  }
  return ""
}

proc slack_text {object side} {
  set slack [get_property $object slack_$side]
  if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e20} {
    return "-"
  }
  return [format %.4f $slack]
}

# REFERENCE ARRIVALS
# The register pin that each port budget counts from, as the timer holds it
# after reading the constraints, with its early and late clock arrival.
if {[info exists ::env(TIMING_REFERENCES)] && $::env(TIMING_REFERENCES) ne ""} {
  set references {}
  foreach line [split $written \n] {
    if {[string first -reference_pin $line] < 0} {
      continue
    }
    if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      error "references: unexpected line '$line' in $dir/constraints.sdc"
    }
    dict lappend references $clock $pin
  }
  set table [open $::env(TIMING_REFERENCES) w]
  dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
      error "references: clock $clock counts from [llength $pins] pins: $pins"
    }
    set pin [lindex $pins 0]
    set object [find_object $pin]
    with_output_to_variable text [list report_arrival -digits 6 $object]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "references: no rising arrival of $clock at $pin in '$text'"
    }
    puts $table "$clock\t$pin\t$early\t$late"
  }
  close $table
}

# ENDPOINT SLACKS
# The endpoints that sign-off lists, each with its worst setup and hold slack.
if {[info exists ::env(TIMING_ENDPOINTS)] && $::env(TIMING_ENDPOINTS) ne ""} {
  set names [open $::env(TIMING_ENDPOINTS)]
  set table [open $dir/slacks.tsv w]
  set missing 0
  foreach name [split [string trim [read $names]] \n] {
    set object [find_object $name]
    if {$object eq ""} {
      puts $table "$name\t-\t-"
      incr missing
      continue
    }
    puts $table "$name\t[slack_text $object max]\t[slack_text $object min]"
  }
  close $names
  close $table
  puts "endpoints not found: $missing"
}

# PORT PATHS
if {[info exists ::env(TIMING_ENDPOINTS)] && $::env(TIMING_ENDPOINTS) ne ""} {
  source scripts/views/paths.tcl
  set table [open $dir/ports.tsv w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $table [path_fields $port]
  }
  close $table
}
report_worst_slack -max -digits 4 > $dir/worst.rpt
report_worst_slack -min -digits 4 >> $dir/worst.rpt
