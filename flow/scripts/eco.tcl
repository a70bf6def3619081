# Timing ECO on the routed layout
# The routing stage repairs on global routes, and the detailed routes come out longer. This stage times
# the routed layout on extracted wires and mends what is left: slew and load first, then setup, then
# hold. Only the cells that it adds, resizes or moves are placed again, and only their nets routed again.

set open_stage route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl
foreach {name value} {setup_margin 10 hold_margin 10 hold_buffer_percent 20 route_adjustment 0.25
    route_time_limit 3600 eco_slew_margin 10 extraction_options {} light_hold_margin 0
    eco_unpad_hold 0 unpad_hold_reserve 20} {
  if {![info exists $name]} {
    set $name $value
  }
}
set report_dir $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# Scope of the repair
# The full scope repairs setup with every kind of move and pads hold to the margin. Where its route leaves
# more violations than routing did, it writes eco_light, and the light scope runs again from the routed
# layout: setup by cell sizes alone, no port buffers (sizing takes none out), and hold only where it
# misses. On the final scheduler of 714d681 the full scope changed 2,029 cells and rerouted 5,650 nets to
# 29,676 violations: 1,711 resized by setup repair against misses on the bank request outputs that the
# flow reads about 31 ps worse than sign-off (the flow times the capture side of a port budget at the
# reference register's early arrival, sign-off at its late one), 202 port buffers put behind the hold
# buffers that routing had left on the outputs, and about 400 hold buffers padding ends that met hold by
# 10 ps. The light scope changed 241 cells there and rerouted 524 nets to 0 violations, and sign-off then
# read setup +5.4 ps and no slew miss; with register paths repaired first, 245 cells, 536 nets, 0
# violations and +6.9 ps (runs/final-revision.rst).
set eco_scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "full"}]
file delete $::env(BUILD_DIR)/eco_light
puts "eco: $eco_scope scope"

# Extracted wires of the routed layout
read_spef $::env(BUILD_DIR)/route.spef
read_constraints
set report_stage eco_before
source $::env(FLOW_DIR)/scripts/report.tcl

# Cells and places before a change
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Placement and wires of the changed cells
# Every cell that a change left alone is locked, so that legalization moves only new and resized ones. A
# net whose cells were added, resized or moved loses its wires and is routed again.
proc route_changes {block before drc_report {extra_nets {}}} {
  global route_time_limit
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added or resized, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit -verbose 1
}

# Slew misses across a partition
# repair_design buffers along a wire and finds no row over a partition, so a wire that crosses one can keep
# its slew miss. Each such load gets a buffer of its own half way to its driver, which legalization moves to
# the nearest free row, in a channel. On the top of 93cfc35 one load in the channel beside slice 2 read
# 357 ps against 320 at the end of a 95 um wire over slice 2, and a larger driver took off only 18 ps.
proc buffer_slew_loads {block} {
  set fixes 0
  set dbu [$block getDbUnitsPerMicron]
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set load [get_pins -quiet $pin_name]
    if {[llength $load] == 0 || [get_property $load direction] ne "input"} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set load_xy [[sta::sta_to_db_pin $load] getAvgXY]
    set driver_xy [[sta::sta_to_db_pin $driver] getAvgXY]
    set x [expr {([lindex $load_xy 1] + [lindex $driver_xy 1]) / 2.0 / $dbu}]
    set y [expr {([lindex $load_xy 2] + [lindex $driver_xy 2]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load -location [list $x $y] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    puts [format "eco: slew buffer for %s at %.1f, %.1f um" $pin_name $x $y]
    incr fixes
  }
  return $fixes
}

# Hold padding on late paths
# Hold repair can leave more delay on a path than its hold checks need once the layout is routed, and the
# ECO's own hold repair can make a path late. For each end under the setup margin at the slow corner, the hold
# buffers on its worst path that drive one pin each are taken out, last first, while for every end behind
# such a buffer the delay taken off it at the fast corner stays within that end's worst hold slack less the
# hold margin and a reserve for the wires that change. On the final revision's top of
# a221486 the L2 fill data registers missed setup by up to 11.5 ps with 117 to 139 ps of hold slack at FF
# behind chains of up to five hold buffers; on its rebuild on the final scheduler of df7967b, the ECO's
# hold repair left the L2 link's outstanding count 3.5 ps short with 60 ps of hold slack there. Returns
# the nets to route again.
# Delay of a buffer on the early path through its output at the fast corner, which is what hold loses
# without it.
proc fast_delay {inst pin} {
  set end [lindex [find_timing_paths -path_delay min -through $pin -scene fast -group_path_count 1] 0]
  set input ""
  foreach point [get_property $end points] {
    set at [get_property $point pin]
    if {[get_cells -of_objects $at] eq $inst && [get_property $at direction] eq "input"} {
      set input [get_property $point arrival]
    } elseif {$at eq $pin && $input ne ""} {
      return [expr {[get_property $point arrival] - $input}]
    }
  }
  error "no early path through [get_full_name $pin]"
}

proc unpad_hold_buffers {block hold_margin reserve setup_margin} {
  set remove {}
  set nets {}
  set taken [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin -scene slow] {
    set points [lreverse [get_property $end points]]
    for {set i 0} {$i + 1 < [llength $points]} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {![string match "hold*" $name] || ![regexp {^(HB|BUF)} [get_property $inst ref_name]] ||
          [llength $loads] != 1 || $name in $remove} {
        continue
      }
      set delay [fast_delay $inst $pin]
      set ends [get_fanout -from $pin -endpoints_only]
      set fits 1
      foreach ep $ends {
        set key [get_full_name $ep]
        set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0.0}]
        if {$used + $delay > [get_property $ep slack_min] - $hold_margin - $reserve} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        continue
      }
      foreach ep $ends {
        set key [get_full_name $ep]
        dict set taken $key [expr {([dict exists $taken $key] ? [dict get $taken $key] : 0.0) + $delay}]
      }
      lappend remove $name
      foreach term [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $term]
        if {$net ne ""} {
          lappend nets [get_full_name $net]
        }
      }
    }
  }
  puts "eco: [llength $remove] hold buffers taken off late paths"
  # An empty list would take out every buffer.
  if {[llength $remove] > 0} {
    remove_buffers {*}[get_cells $remove]
  }
  return $nets
}

proc violation_count {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Repair
set before [cell_places $block]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
set unpadded_nets {}
if {$eco_scope eq "light"} {
  # Register paths first: setup repair works from the worst end, and stops where sizing no longer gains on
  # the outputs, which the flow reads worse than sign-off; a register path 0.37 ps short on the final
  # scheduler of a221486 was then left as it was, and its timing view asked the top for a 1,250.05 ps period.
  set_false_path -to [all_outputs]
  set_false_path -from [all_inputs -no_clocks]
  repair_timing -setup -setup_margin $setup_margin -sequence size
  unset_path_exceptions -to [all_outputs]
  unset_path_exceptions -from [all_inputs -no_clocks]
  repair_timing -setup -setup_margin $setup_margin -sequence size
  set hold_margin $light_hold_margin
} else {
  if {$eco_unpad_hold} {
    set unpadded_nets [unpad_hold_buffers $block $hold_margin $unpad_hold_reserve $setup_margin]
  }
  repair_timing -setup -setup_margin $setup_margin
  source $::env(FLOW_DIR)/scripts/port_buffers.tcl
}
source $::env(FLOW_DIR)/scripts/hold_repair.tcl
if {$eco_scope ne "light" && $eco_unpad_hold} {
  lappend unpadded_nets {*}[unpad_hold_buffers $block $hold_margin $unpad_hold_reserve $setup_margin]
}
buffer_slew_loads $block
route_changes $block $before $report_dir/eco_drc.rpt $unpadded_nets

# The ECO keeps the routed layout when it leaves more router violations than routing did. On a route that
# had not closed, its new wires through the crowded channel once raised 1,758 violations to 13,330.
set route_violations [violation_count $report_dir/route_drc.rpt]
set eco_violations [violation_count $report_dir/eco_drc.rpt]
puts "eco: $eco_violations router violations after the ECO, $route_violations after routing"
if {$eco_violations > $route_violations} {
  foreach suffix {odb def spef} {
    file copy -force $::env(BUILD_DIR)/route.$suffix $::env(BUILD_DIR)/eco.$suffix
  }
  puts "eco: routed layout kept, the ECO's changes are dropped"
  if {$eco_scope eq "full"} {
    close [open $::env(BUILD_DIR)/eco_light w]
    puts "eco: the light scope is to run"
  }
  exit
}

# Slew misses of the new wires
# The ECO's own route can take a new net round a partition. Such a miss gets a second pass, kept only if
# its route adds no violation.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extraction_options
write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def
write_spef $::env(BUILD_DIR)/eco.spef
read_spef $::env(BUILD_DIR)/eco.spef
set before [cell_places $block]
global_route -start_incremental
if {[buffer_slew_loads $block] > 0} {
  route_changes $block $before $report_dir/eco_slew_drc.rpt
  set slew_violations [violation_count $report_dir/eco_slew_drc.rpt]
  puts "eco: $slew_violations router violations after the slew pass"
  if {$slew_violations > $eco_violations} {
    puts "eco: the slew pass is dropped"
    exit
  }
} else {
  global_route -end_incremental
}

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def

# Reports on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$extraction_options
set spef $::env(BUILD_DIR)/eco.spef
write_spef $spef
read_spef $spef
read_constraints
set report_stage eco
source $::env(FLOW_DIR)/scripts/report.tcl
