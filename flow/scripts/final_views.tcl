# Timing view and abstract of a routed partition
# One corner a run, on extracted wires, with the constraints read as for the placed views: TIMING_VIEW leaves
# out the input driver. The abstract comes with the slow corner's run.

set open_stage final
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

set view_dir $::env(BUILD_DIR)/views
file mkdir $view_dir
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/$::env(DESIGN)_$::env(CORNER).spef
read_spef $view_dir/$::env(DESIGN)_$::env(CORNER).spef
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $view_dir/$::env(DESIGN)_$::env(CORNER).lib
if {[info exists ::env(WRITE_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}
