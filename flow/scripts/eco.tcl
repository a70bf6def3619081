# Timing ECO on the routed layout
# The routing stage repairs on global routes, and the detailed routes come out longer. This stage times
# the routed layout on extracted wires and mends what is left: slew and load first, then setup, then
# hold. Only the cells that it adds, resizes or moves are placed again, and only their nets routed again.

set open_stage route
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/open.tcl
foreach {name value} {setup_margin 10 hold_margin 10 hold_buffer_percent 20 route_adjustment 0.25
    route_time_limit 3600 eco_slew_margin 10 extraction_options {}} {
  if {![info exists $name]} {
    set $name $value
  }
}
set report_dir $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# Extracted wires of the routed layout
read_spef $::env(BUILD_DIR)/route.spef
read_constraints
set report_stage eco_before
source $::env(FLOW_DIR)/scripts/report.tcl

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
source $::env(FLOW_DIR)/scripts/hold_repair.tcl

# Placement of the changed cells
# Every cell that the repair left alone is locked, so that legalization moves only new and resized ones.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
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

# Wires of the changed nets
# A net whose cells were added, resized or moved loses its wires and is routed again.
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
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# The ECO keeps the routed layout when it leaves more router violations than routing did. On a route that
# had not closed, its new wires through the crowded channel once raised 1,758 violations to 13,330.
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
set route_violations [violation_count $report_dir/route_drc.rpt]
set eco_violations [violation_count $report_dir/eco_drc.rpt]
puts "eco: $eco_violations router violations after the ECO, $route_violations after routing"
if {$eco_violations > $route_violations} {
  foreach suffix {odb def spef} {
    file copy -force $::env(BUILD_DIR)/route.$suffix $::env(BUILD_DIR)/eco.$suffix
  }
  puts "eco: routed layout kept, the ECO's changes are dropped"
  exit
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
