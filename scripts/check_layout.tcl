# Layout check of a finished level, one corner a run

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set open_stage [expr {[info exists ::env(OPEN_STAGE)] ? $::env(OPEN_STAGE) : "final"}]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

set design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$::env(BUILD_DIR)/reports"}]
set failures {}
set notes {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Targets
# The built tree is held at both corners to the skew that the clock tree stage gives the tree builder. The
# final revision adds about 8% of logic to each partition and must fit the same outline at about 54%.
if {![info exists clock_max_skew]} {
  set clock_max_skew 25
}
set final_revision_growth 0.08
# The final revision's own netlist already holds the added logic.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
  set final_revision_growth 0.0
}
set final_revision_utilization 0.54
set aspect_band {1.8 2.2}
set max_channel 12.0
set max_slvt_share 0.25

# Clock tree
# Sinks are the clock pins of registers and macros. At the top a partition's pin counts with the tree
# inside it, as its timing view gives it. The spread is read without the OCV derates, which the tree
# builder does not see. report_clock_skew adds uncertainty and the clock gates' enable checks, so it is
# noted only.
proc clock_figures {corner top} {
  set lines {}
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -digits 1}
    set figures 0
    foreach line [split $text \n] {
      regexp {^Clock (\S+)$} $line -> clock
      if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew$} $line -> value]} {
        lappend lines [list note [format "%s %s: report_clock_skew %s %.1f ps" $corner $clock $check $value]]
        incr figures
      }
    }
    if {$figures == 0} {
      lappend lines [list fail "$corner: report_clock_skew gave no $check figure"]
    }
  }

  unset_timing_derate
  if {$top} {
    with_output_to_variable text {report_clock_latency -include_internal_latency -digits 1}
  } else {
    with_output_to_variable text {report_clock_latency -digits 1}
  }
  set found {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set pins {}
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
      set pins {}
    } elseif {$edge eq "rise" && [regexp {network latency (\S+)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$edge eq "rise" && [regexp {^\s*([0-9.]+)\s+([0-9.]+) latency$} $line -> low high]} {
      set range [list $low $high]
    } elseif {$edge eq "rise" && [regexp {^\s*([0-9.]+) skew$} $line -> skew]} {
      dict set found $clock 1
      lassign $range low high
      lappend lines [list note [format "%s %s: insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
        $corner $clock $low $high $skew [lindex $pins 0] [lindex $pins end]]]
      if {$skew > $::clock_max_skew} {
        lappend lines [list fail [format "%s %s: clock skew %.1f ps over %.0f ps" $corner $clock $skew \
          $::clock_max_skew]]
      }
    }
  }
  foreach clock [all_clocks] {
    if {![dict exists $found [get_name $clock]]} {
      lappend lines [list fail "$corner [get_name $clock]: no clock latency figures"]
    }
  }
  return $lines
}

set top [expr {$design eq "diadem_l1d"}]
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$::env(BUILD_DIR)/final.spef"}]
if {[file exists $spef]} {
  read_spef $spef
  set clock_lines [clock_figures $corner $top]
} else {
  set clock_lines [list [list fail "$corner: no parasitics in $spef, so no clock figures"]]
}

# The fast corner only measures the clock and leaves its lines for the slow corner's run.
if {$corner ne "ss"} {
  set report [open $report_dir/check_layout_$corner.rpt w]
  foreach line $clock_lines {
    lassign $line kind text
    puts $report [expr {$kind eq "fail" ? "FAIL $text" : $text}]
  }
  puts $report "$design $corner: clock figures done"
  close $report
  puts [read [set file [open $report_dir/check_layout_$corner.rpt]]]
  close $file
  exit
}
foreach line $clock_lines {
  lassign $line kind text
  lappend [expr {$kind eq "fail" ? "failures" : "notes"}] $text
}
set fast_report $report_dir/check_layout_ff.rpt
if {![file exists $fast_report]} {
  lappend failures "ff: no fast corner clock figures ($fast_report)"
} else {
  set file [open $fast_report]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "$design ff: clock figures done"} {
    lappend failures "ff: the fast corner run did not finish"
  } elseif {[file mtime $fast_report] < [file mtime $::env(BUILD_DIR)/$open_stage.odb]} {
    lappend failures "ff: the fast corner figures are older than $open_stage.odb"
  } else {
    foreach line [lrange $lines 0 end-1] {
      if {[regexp {^FAIL (.*)} $line -> text]} {
        lappend failures $text
      } else {
        lappend notes $line
      }
    }
  }
}

# Cells by kind
# Fill and decap cells (CORE SPACER) and taps (CORE WELLTAP) carry no logic and are left out of the
# threshold count. Taps take row space, so utilization counts them as signoff's figure does.
set logic_cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend blocks $inst
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr logic_cells
  if {[string match *_SL* [$master getName]]} {
    incr slvt_cells
  }
}

# SLVT share
if {$logic_cells == 0} {
  lappend failures "no standard cells found"
} else {
  set share [expr {double($slvt_cells) / $logic_cells}]
  lappend notes [format "SLVT %d of %d cells (%.1f%%), fill, decap and taps left out" $slvt_cells $logic_cells \
    [expr {100 * $share}]]
  if {$share > $max_slvt_share} {
    lappend failures [format "SLVT on %.1f%% of the cells, over %.0f%%" [expr {100 * $share}] \
      [expr {100 * $max_slvt_share}]]
  }
}

# Partition utilization
# The start figure is the synthesized netlist's cells and macros over the core, as the floorplan sizes it.
# The final revision's start is that with its logic grown by 8%, in the same core.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {!$top} {
  set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$::env(BUILD_DIR)/synth.v"}]
  set counts [dict create]
  if {[file exists $netlist]} {
    set file [open $netlist]
    foreach {match type} [regexp -all -inline -line {^\s+([A-Za-z_]\w*)\s+\S+\s*\($} [read $file]] {
      dict incr counts $type
    }
    close $file
  }
  set synth_cells 0.0
  set synth_macros 0.0
  set unknown {}
  dict for {type count} $counts {
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} {
      lappend unknown $type
    } elseif {[$master isBlock]} {
      set synth_macros [expr {$synth_macros + $count * [master_area $master]}]
    } else {
      set synth_cells [expr {$synth_cells + $count * [master_area $master]}]
    }
  }
  if {[dict size $counts] == 0} {
    lappend failures "no cells read from the synthesized netlist $netlist"
  } elseif {[llength $unknown] > 0} {
    lappend failures "synthesized netlist has cells without a master: [lrange $unknown 0 4]"
  } else {
    set start [expr {($synth_cells + $synth_macros) / $core_area}]
    set final [expr {($cell_area + $macro_area) / $core_area}]
    set revision [expr {((1 + $final_revision_growth) * $synth_cells + $synth_macros) / $core_area}]
    lappend notes [format "core %.1f x %.1f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
    lappend notes [format "start utilization %.1f%% (cells %.0f um2, macros %.0f um2), specification 50%%" \
      [expr {100 * $start}] $synth_cells $synth_macros]
    lappend notes [format "final utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2)" \
      [expr {100 * $final}] $cell_area $macro_area]
    lappend notes [format "final revision start %.1f%%" [expr {100 * $revision}]]
    if {$revision > $final_revision_utilization} {
      lappend failures [format "final revision would start at %.1f%%, over %.0f%% in this core" \
        [expr {100 * $revision}] [expr {100 * $final_revision_utilization}]]
    }
  }
}

# Channels and aspect ratio of the top
# The top's blocks are its partitions. Each partition edge faces either another partition across a channel
# or the core edge, and every such gap is a channel of the top.
if {$top} {
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_band low high
  lappend notes [format "die %.1f x %.1f um, aspect ratio %.2f" [um [$die dx]] [um [$die dy]] $ratio]
  if {$ratio < $low || $ratio > $high} {
    lappend failures [format "aspect ratio %.2f outside %.1f to %.1f" $ratio $low $high]
  }
  if {[llength $blocks] == 0} {
    lappend failures "no partitions placed at the top"
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    set gaps [dict create \
      west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
    foreach other $blocks {
      if {$other eq $inst} {
        continue
      }
      set near [$other getBBox]
      set beside [expr {[$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]}]
      set above [expr {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]}]
      if {$beside && [$near xMin] >= [$box xMax]} {
        dict set gaps east [expr {min([dict get $gaps east], [$near xMin] - [$box xMax])}]
      }
      if {$beside && [$near xMax] <= [$box xMin]} {
        dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$near xMax])}]
      }
      if {$above && [$near yMin] >= [$box yMax]} {
        dict set gaps north [expr {min([dict get $gaps north], [$near yMin] - [$box yMax])}]
      }
      if {$above && [$near yMax] <= [$box yMin]} {
        dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$near yMax])}]
      }
    }
    set text {}
    dict for {side gap} $gaps {
      lappend text [format "%s %.2f" $side [um $gap]]
      if {[um $gap] > $max_channel + 1e-6} {
        lappend failures [format "channel %s of %s is %.2f um, over %.0f um" $side [$inst getName] [um $gap] \
          $max_channel]
      }
    }
    lappend notes "channels of [$inst getName] (um): [join $text {, }]"
  }
}

# Report
set report [open $report_dir/check_layout.rpt w]
foreach line $notes {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "$design: [llength $failures] layout check failures"
close $report
puts [read [set file [open $report_dir/check_layout.rpt]]]
close $file
if {[llength $failures] > 0} {
  error "$design: [llength $failures] layout check failures"
}
