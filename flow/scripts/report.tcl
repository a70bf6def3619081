# Stage report

set report_dir $::env(BUILD_DIR)/reports
set stage $report_stage

report_checks -path_delay max -group_path_count 5 -format end > $report_dir/${stage}_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/${stage}_hold_ends.rpt

# Worst path of each kind, for the RTL
set registers [all_registers -edge_triggered]
report_checks -path_delay max -from $registers -to [all_registers -data_pins] -fields {fanout} \
  > $report_dir/${stage}_register_paths.rpt
report_checks -path_delay max -from [all_inputs -no_clocks] -fields {fanout} > $report_dir/${stage}_input_paths.rpt
report_checks -path_delay max -to [all_outputs] -fields {fanout} > $report_dir/${stage}_output_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $report_dir/${stage}_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
puts $summary [format "cells %d (taps excluded), cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $summary [format "core %.3f x %.3f um, utilization %.1f%%" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "flavours RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" [dict get $flavours R] [dict get $flavours L] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]
close $summary
puts [read [set file [open $report_dir/${stage}_summary.rpt]]]
close $file
