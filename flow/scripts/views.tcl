# Timing view and abstract of a placed partition
# One corner a run: with several corners loaded, a view takes the slow corner's clock to output. The
# constraints are read with TIMING_VIEW set, which leaves out the input driver, because the driver on the
# clock pin would enter every arc of the view. The abstract comes with the slow corner's run.

set open_stage place
source $::env(FLOW_DIR)/scripts/open.tcl

estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(BUILD_DIR)/$::env(DESIGN)_$::env(CORNER).lib
if {[info exists ::env(WRITE_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(DESIGN).lef
}
