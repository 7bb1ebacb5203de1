read_db $::env(RESULTS_DIR)/3_3_place.odb
source flow/common/libraries.tcl
source flow/common/constraints.tcl

# PORT BUFFERS
# Every port meets a buffer of its own before any logic, as sign-off asks.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
set_max_transition $::env(CTS_MAX_SLEW) -clock_path [get_clocks clk]
estimate_parasitics -placement
clock_tree_synthesis

source flow/tile/tree_constraints.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_cell_usage >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def
