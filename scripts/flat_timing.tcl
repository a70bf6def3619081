# Flat timing of the top with its partitions' netlists and parasitics, one mode and corner a run

set mode $::env(MODE)
set corner $::env(CORNER)
set check [expr {$corner eq "ff" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
set design $::env(DESIGN)
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$::env(BUILD_DIR)/final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$::env(BUILD_DIR)/final.spef"}]
set name "$design $mode $corner"
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD_DIR)/reports"}]
set report_file $report_dir/flat_timing_${mode}_${corner}.rpt
set failures {}
set notes {}
set_thread_count $::env(NUM_CORES)

proc finish {} {
  global name notes failures report_file
  set report [open $report_file w]
  foreach line $notes {
    puts $report $line
  }
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  puts $report "$name: [llength $failures] flat timing failures"
  close $report
  puts [read [set file [open $report_file]]]
  close $file
  if {[llength $failures] > 0} {
    error "$name: [llength $failures] flat timing failures"
  }
}

# Libraries and netlists
# No LEF is read, so the design links from Liberty alone, keeping its hierarchy for the parasitics of
# each partition. Cells that Liberty lacks become empty boxes, which is harmless only for cells without
# connections (taps).
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set missing {}
foreach netlist [concat $top_netlist [lmap dir $::env(PARTITION_DIRS) {file join $dir final.v}]] {
  if {[file exists $netlist]} {
    read_verilog $netlist
  } else {
    lappend missing $netlist
  }
}
if {[llength $missing] > 0} {
  lappend failures "netlists missing: $missing"
  finish
}
if {![link_design $design]} {
  lappend failures "$design does not link"
  finish
}
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $cell]]} {
    dict incr boxes [get_property $cell ref_name]
  }
}
if {[dict size $boxes] > 0} {
  lappend failures "cells without a timing model: $boxes"
}

# Constraints
# The top's constraints cover the whole design. The SRAMs have a typical view alone, and the partitions'
# constraints derate them by 10% each way, which the top's do not reach.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach master {fakeram_256x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Parasitics
# Every copy of a partition reads that partition's extracted file at its own instance path.
set spefs [list $top_spef {}]
set partition_cells {}
foreach dir $::env(PARTITION_DIRS) {
  set partition [file tail $dir]
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $instances] == 0} {
    lappend failures "no instance of $partition at the top"
  }
  foreach instance $instances {
    lappend partition_cells $instance
    lappend spefs [file join $dir final.spef] [get_full_name $instance]
  }
}
foreach {spef path} $spefs {
  if {![file exists $spef]} {
    lappend failures "parasitics missing: $spef"
  } elseif {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
    lappend notes "$path: [file normalize $spef]"
  }
}
if {[llength $failures] > 0} {
  finish
}
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}
# Drivers without parasitics
# A driver with no load has no wire and no path, such as the unused outputs of the tag SRAMs, so only
# drivers with a load count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  lappend failures "parasitic annotation not reported"
} else {
  set unloaded 0
  foreach line [split $text "\n"] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $driver]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]] == 0} {
      incr unloaded
    }
  }
  set loaded [expr {$unannotated + $partial - $unloaded}]
  lappend notes "$unannotated drivers without parasitics and $partial with part of them, $unloaded of them with no load"
  if {$loaded > 0} {
    lappend failures "$loaded drivers with loads have no parasitics or only part of them"
  }
}

# Slack
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
lappend notes [format "%s: %s WNS %.1f ps, TNS %.1f ps" $name $check $worst $total]
if {$worst < 0} {
  lappend failures [format "%s WNS %.1f ps" $check $worst]
}
foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  lappend notes [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
  > [file rootname $report_file]_worst.rpt

# Paths across partition boundaries
# A path that passes any pin of a partition instance crosses a boundary, into it, out of it or both.
set boundary [get_pins -of_objects $partition_cells]
set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
set worst_ends [lrange [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack] 0 9]
if {[llength $worst_ends] == 0} {
  lappend failures "no timed path crosses a partition boundary"
} else {
  set crossing [get_property [lindex $worst_ends 0] slack]
  lappend notes [format "%s: worst %s slack across a partition boundary %.1f ps, %d endpoints below 0" $name \
    $check $crossing [llength $ends]]
  foreach end $worst_ends {
    lappend notes [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  if {$crossing < 0} {
    lappend failures [format "%s slack %.1f ps across a partition boundary" $check $crossing]
  }
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} > [file rootname $report_file]_paths.rpt
}
finish
