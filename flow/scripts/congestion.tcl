# Global route of the placed design, for its congestion

set open_stage place
source $::env(FLOW_DIR)/scripts/open.tcl

set_global_routing_layer_adjustment $signal_layers 0.25
tee -file $::env(BUILD_DIR)/reports/congestion.rpt [list \
  global_route -verbose -allow_congestion -congestion_report_file $::env(BUILD_DIR)/reports/congestion_cells.rpt]
