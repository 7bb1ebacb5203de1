source flow/common/libraries.tcl

# WRAPPER
# The level's Liberty cell alone, with the level's own ports around it.
read_liberty -corner $::env(CORNERS) $::env(TIMING_MODEL)
read_verilog $::env(TIMING_WRAPPER)
link_design $::env(TIMING_TOP)

# CONSTRAINTS
read_sdc $::env(TIMING_SDC)
set dir $::env(TIMING_DIR)

# PORT PATHS
source scripts/views/paths.tcl
set table [open $dir/ports.tsv w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $table [path_fields $port]
}
close $table
report_worst_slack -max -digits 4 > $dir/worst.rpt
report_worst_slack -min -digits 4 >> $dir/worst.rpt
