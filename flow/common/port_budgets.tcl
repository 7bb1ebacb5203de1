# OUTPUT BUDGETS
# Sign-off times an output against its reference register's late clock
# arrival for setup and the early one for hold, one corner at a time. Our
# timer takes the other edge at that end and loses the register's whole
# early to late spread, so the output delays that the SDC gives a reference
# pin are kept as they are read and set again as plain numbers: the latest
# late arrival of the loaded corners for -max, the earliest early one for
# -min. The fast corner's setup and the slow corner's hold then read these
# ports optimistically, where sign-off finds more slack anyway. Inputs keep
# their reference pin, which our timer reads as sign-off does.
namespace eval ::port_budgets {
  variable outputs {}
  variable applied {}
}
proc ::port_budgets::record {command args} {
  set call [lrange $command 1 end]
  set at [lsearch -exact $call -reference_pin]
  if {$at >= 0} {
    lappend ::port_budgets::outputs [lreplace $call $at+1 $at+1 [get_full_name [lindex $call $at+1]]]
  }
}

# {early late} of the rising clock edge at a pin
proc ::port_budgets::arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "tree_constraints: no rising $clock edge at $pin at $corner: $text"
  }
  return [list $early $late]
}

# Every arrival is read before the first delay is set, and the delays are
# set only when an arrival has moved, since each new delay makes the next
# reading time the whole design again.
proc ::port_budgets::apply {args} {
  set latency {}
  foreach call $::port_budgets::outputs {
    set clock [lindex $call [lsearch -exact $call -clock]+1]
    set pin [lindex $call [lsearch -exact $call -reference_pin]+1]
    if {![dict exists $latency $clock,$pin]} {
      set early {}
      set late {}
      foreach corner $::env(CORNERS) {
        lassign [arrival $clock $pin $corner] soonest last
        lappend early $soonest
        lappend late $last
      }
      dict set latency $clock,$pin [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  if {$latency eq $::port_budgets::applied} {
    return
  }
  set ::port_budgets::applied $latency
  foreach call $::port_budgets::outputs {
    lassign [lrange $call end-1 end] value ports
    set options [lrange $call 0 end-2]
    set clock [lindex $options [lsearch -exact $options -clock]+1]
    set at [lsearch -exact $options -reference_pin]
    lassign [dict get $latency $clock,[lindex $options $at+1]] early late
    set options [lreplace $options $at $at+1]
    set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
    foreach side $sides {
      set_output_delay {*}$options $side [expr {$value - ($side eq "-max" ? $late : $early)}] $ports
    }
  }
}

# INPUT HOLD MARGIN
# An input keeps its reference register, which the timer picks when the SDC
# is read, before the stage's repairs and its final wires, where sign-off
# picks its own on the routed layout. The inputs' hold budgets (-min) are
# lowered by INPUT_HOLD_MARGIN for the flow alone, to cover the difference.
proc ::port_budgets::input_delay {args} {
  if {"-min" in $args && "-reference_pin" in $args} {
    set at [expr {[llength $args] - 2}]
    lset args $at [expr {[lindex $args $at] - $::env(INPUT_HOLD_MARGIN)}]
  }
  uplevel 1 [list ::port_budgets::sdc_input_delay {*}$args]
}

# The SDC read with its output delays recorded. The numbers then follow the
# wires, since each estimate and each SPEF read sets them again.
proc ::port_budgets::read_constraints {} {
  rename ::set_input_delay ::port_budgets::sdc_input_delay
  rename ::port_budgets::input_delay ::set_input_delay
  trace add execution set_output_delay enter ::port_budgets::record
  uplevel #0 source flow/common/constraints.tcl
  trace remove execution set_output_delay enter ::port_budgets::record
  rename ::set_input_delay ::port_budgets::input_delay
  rename ::port_budgets::sdc_input_delay ::set_input_delay
  trace add execution estimate_parasitics leave ::port_budgets::apply
  trace add execution read_spef leave ::port_budgets::apply
  ::port_budgets::apply
}
