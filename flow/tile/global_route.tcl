read_db $::env(RESULTS_DIR)/4_1_cts.odb
source flow/common/libraries.tcl
source flow/tile/tree_constraints.tcl

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# ROUTE AND REPAIR
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_global_route.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
write_def $::env(RESULTS_DIR)/5_1_global_route.def
