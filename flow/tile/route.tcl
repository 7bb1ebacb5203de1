read_db $::env(RESULTS_DIR)/5_1_global_route.odb
source flow/common/libraries.tcl
source flow/tile/tree_constraints.tcl

# DECAP
# A base with spares fills the rows' gaps here, before the router
# (flow/common/decap.tcl).
if {$::env(SPARES) eq "yes"} {
  source flow/common/decap.tcl
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
