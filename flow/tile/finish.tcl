read_db $::env(RESULTS_DIR)/5_2_route.odb
source flow/common/libraries.tcl
source flow/tile/tree_constraints.tcl

# FILLERS
# Every gap in the rows is filled, and the taps stay where they are.
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
check_placement -verbose
set report $::env(REPORTS_DIR)/6_final_checks.txt
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt]
drt::check_drc -output_file $::env(REPORTS_DIR)/6_final_drc.rpt
set markers 0
set drc [open $::env(REPORTS_DIR)/6_final_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
set checks [open $report w]
puts $checks "antenna violations $antennas"
puts $checks "routing markers $markers"
close $checks
if {$antennas > 0 || $markers > 0} {
  error "finish: $antennas antenna violations and $markers routing markers"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# TIMING ON EXTRACTED WIRES
# ASAP7 has one set of extraction rules, and every corner reads the result.
# OpenROAD extracts them from the DEF as sign-off does (flow/common/extract.tcl).
exec env EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_SPEF=$::env(RESULTS_DIR)/6_final.spef \
  openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl \
  > $::env(LOG_DIR)/6_final_extract.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_final.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_cell_usage >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# CLOCK TREE
# The top clocks the tile's pins earlier by the mean insertion delay.
set report [open $::env(REPORTS_DIR)/6_final_clock.txt w]
foreach corner $::env(CORNERS) {
  puts $report [format "insertion delay %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $report [format "largest clock pin slew %.1f ps" $slew]
close $report
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/6_final_clock.txt
report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/6_final_clock.txt
