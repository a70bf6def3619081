# Routing stage

set open_stage cts
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl
foreach {name value} {route_adjustment 0.25 route_time_limit 3600 slew_margin 20 setup_margin 10
    hold_margin 10 hold_buffer_percent 20} {
  if {![info exists $name]} {
    set $name $value
  }
}
set report_dir $::env(BUILD_DIR)/reports

# Global route
# The placed slice leaves a small overflow over the SRAM rows, so the route is kept and handed to the
# detailed router, which has the last word on it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -file $report_dir/global_route.rpt [list global_route -verbose -allow_congestion \
  -congestion_report_file $report_dir/global_route_congestion.rpt]

# Repair on global routes
# Slew and load limits get a margin here, because the detailed routes come out longer than the global
# ones.
estimate_parasitics -global_routing
# The port delays count from the mean clock arrival, which needs the wires' parasitics to be right.
read_constraints
global_route -start_incremental
# The scan enable is free here, because the constraints hold it at 0 and repair would leave its net alone,
# while its slew is checked like any other.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/hold_repair.tcl
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set report_stage global_route
source $::env(FLOW_DIR)/scripts/report.tcl

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Antennas
# The detailed router cures antenna violations itself. The kit's technology LEF has no antenna rules, so
# on this kit the check can only come out clean, and no diode cell exists for repair_antennas.
check_antennas -report_file $report_dir/route_antenna.rpt

# Reports
report_wire_length -summary -detailed_route > $report_dir/route_wire_length.rpt

write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def
