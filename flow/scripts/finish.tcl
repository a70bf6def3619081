# Finishing stage

set open_stage eco
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl
if {![info exists filler_cells]} {
  set filler_cells {FILLER*}
}
if {![info exists extraction_options]} {
  set extraction_options {}
}
set report_dir $::env(BUILD_DIR)/reports

# Fillers
# Filler cells carry only the supply rails, so they go in after routing without touching a wire. Each
# threshold flavour of the rows needs fillers of its own.
filler_placement $filler_cells
global_connect
check_placement

# Checkpoints
# They are written before extraction, which drops the router's patches from the database.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells $filler_cells $::env(BUILD_DIR)/final.v

# Router checks on the final layout
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antenna.rpt
report_wire_length -summary -detailed_route > $report_dir/final_wire_length.rpt

# Timing on extracted wires
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extraction_options
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
read_constraints
set report_stage final
source $::env(FLOW_DIR)/scripts/report.tcl
set summary [open $report_dir/final_corners.rpt w]
foreach corner {slow fast shift_slow shift_fast} {
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary

# Scan shift hold
# With the scan enable held at 1 the timer passes no clock through the clock gates, so the hold of the
# chains is read here with the enable free.
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/final_hold_scan_free.rpt
set_case_analysis 0 [get_ports scan_en]

# Shift mode hold
foreach scene {shift_slow shift_fast} {
  report_checks -path_delay min -scene $scene -group_path_count 5 -format end > $report_dir/final_hold_$scene.rpt
}

# Clock tree
# The clock slew limit of the tree is checked here at both corners, on every pin of the tree.
if {![info exists clock_max_sink_slew]} {
  set clock_max_sink_slew 60
}
set_max_transition $clock_max_sink_slew -clock_path [all_clocks]
set clock_report $report_dir/final_clock.rpt
report_clock_skew -setup -corner slow > $clock_report
report_clock_skew -hold -corner fast >> $clock_report
report_clock_latency -corner slow >> $clock_report
report_clock_latency -corner fast >> $clock_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $clock_report
