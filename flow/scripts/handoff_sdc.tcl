# Constraints of one mode for the hand-off, from the finished level
# The mode's SDC is read with the clock tree built, so clocks are propagated and the port budgets count from
# the registers' mean clock arrival. write_sdc gives the result as plain commands, with the arrival's
# reference pins resolved and the sign-off helper left out.

set open_stage final
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl

file mkdir $::env(BUILD_DIR)/views
write_sdc -digits 6 $::env(BUILD_DIR)/views/$::env(DESIGN).$::env(MODE).sdc
