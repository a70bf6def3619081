# Placement stage

set open_stage floorplan
source $::env(FLOW_DIR)/scripts/open.tcl

# Scan order
# A placement without timing gives the flops their neighbourhoods for the chain order.
global_placement -density $place_density
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# Global placement
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
set report_stage global_place
source $::env(FLOW_DIR)/scripts/report.tcl
set cells_legal 0
source $::env(FLOW_DIR)/scripts/flow_checks.tcl

# The quick variant of the flow ends at global placement.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  write_db $::env(BUILD_DIR)/global_place.odb
  write_def $::env(BUILD_DIR)/global_place.def
  write_verilog $::env(BUILD_DIR)/global_place.v
  exit
}

# Repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
detailed_placement
check_placement

estimate_parasitics -placement
set report_stage place
source $::env(FLOW_DIR)/scripts/report.tcl
set cells_legal 1
source $::env(FLOW_DIR)/scripts/flow_checks.tcl

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog $::env(BUILD_DIR)/place.v
