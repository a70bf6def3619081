# Extraction of the routed layout, in a session of its own
# Extraction drops the router's patches from the database in memory, so the stage that repairs on these
# parasitics reads them from this file and keeps its database whole.

set open_stage route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl
if {![info exists extraction_options]} {
  set extraction_options {}
}

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extraction_options
write_spef $::env(BUILD_DIR)/route.spef
