# Global route of the placed design, for its congestion

set open_stage place
source $::env(FLOW_DIR)/scripts/open.tcl

# Same capacity as the routing stage
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -file $::env(BUILD_DIR)/reports/congestion.rpt [list \
  global_route -verbose -allow_congestion -congestion_report_file $::env(BUILD_DIR)/reports/congestion_cells.rpt]
