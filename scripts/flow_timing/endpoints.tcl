read_db $::env(RESULTS_DIR)/6_final.odb
source flow/common/libraries.tcl

# The reference pin of each clock's input budgets, as the SDC gives it.
set references {}
proc note_reference {command args} {
  set at [lsearch -exact $command -reference_pin]
  set clock [lindex $command [lsearch -exact $command -clock]+1]
  if {$at >= 0 && ![dict exists $::references $clock]} {
    dict set ::references $clock [get_full_name [lindex $command $at+1]]
  }
}
trace add execution set_input_delay enter note_reference
source flow/$::env(LEVEL)/tree_constraints.tcl
trace remove execution set_input_delay enter note_reference

# TIMER
# Our timer aims at sign-off with factors of its own on data (the hook's
# set_signoff_aim). A session without them shows how much of a gap is theirs.
if {$::env(FLOW_AIM) eq "off"} {
  set_signoff_aim -off
}

# PARASITICS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ENDPOINTS
# Every endpoint's worst slack at each corner, in ps.
set out [open $::env(TIMING_DIR)/endpoints.tsv w]
puts $out "corner\tcheck\tslack_ps\tendpoint\tstartpoint"
foreach corner $::env(CORNERS) {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      puts $out [join [list $corner $check [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
    }
  }
}
close $out

# PORT CLOCKS
# Each clock's mean arrival and its reference register's early and late one.
set out [open $::env(TIMING_DIR)/clocks.tsv w]
puts $out "corner\tclock\tmean_ps\treference\tearly_ps\tlate_ps"
dict for {clock pin} $references {
  foreach corner $::env(CORNERS) {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
      error "endpoints: no rising $clock edge at $pin at $corner: $text"
    }
    puts $out [join [list $corner $clock [format %.4f [mean_clock_arrival $clock $corner]] $pin $early $late] \t]
  }
}
close $out
