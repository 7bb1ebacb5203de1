source scripts/flat_timing/read_design.tcl

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# CLOCK GATES IN SHIFT
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the registers behind a gate went untimed, and with them the
# scan paths between tiles that start or end at one. The gates' SE pins are
# taken as 0 there: the clock reaches those registers through the gate as
# it does in shift.
if {[string match *.shift.sdc $::env(TIMING_SDC)]} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "flat-timing: SE taken as 0 at [llength $gates] clock gates"
}

# The first report propagates the constants, and its warnings (the gates'
# SE pins) go to the log rather than into a report.
report_worst_slack -max -digits 2

# WORST PATHS
set dir $::env(TIMING_DIR)
report_worst_slack -max -digits 2 > $dir/worst.rpt
report_worst_slack -min -digits 2 >> $dir/worst.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 > $dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 > $dir/hold.rpt

# TILE BOUNDARY
# A path into a tile passes one of its input pins, a path out of it one of
# its output pins.
set inputs [get_pins -of_objects $blocks -filter "direction == input"]
set outputs [get_pins -of_objects $blocks -filter "direction == output"]
report_checks -through $inputs -path_delay min_max -group_path_count 3 -sort_by_slack \
  -format full_clock_expanded -digits 2 > $dir/into_tiles.rpt
report_checks -through $outputs -path_delay min_max -group_path_count 3 -sort_by_slack \
  -format full_clock_expanded -digits 2 > $dir/out_of_tiles.rpt
