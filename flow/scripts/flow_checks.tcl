# Checks that stop the flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints
# An endpoint fed only by partition outputs that the partition's timing view gives no arc is held constant
# there: the final revision's scheduler ties bkB_req_op[1] low, and the slices check that pin.
tee -variable setup_text -quiet {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_text -> count]} {
  set constant 0
  foreach line [split $setup_text "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} {
      continue
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set tied [expr {[llength $starts] > 0}]
    foreach start $starts {
      set cell [get_cells -quiet -of_objects $start]
      if {[llength $cell] == 0 || ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]
          || [llength [get_timing_edges -from [get_pins [get_full_name $cell]/clk] -to $start]] > 0} {
        set tied 0
      }
    }
    incr constant $tied
  }
  if {$constant > 0} {
    puts "$constant unconstrained endpoints are fed only by constant partition outputs"
  }
  if {$count > $constant} {
    lappend failures "[expr {$count - $constant}] unconstrained endpoints"
  }
}

# Constraints that match nothing
# The constraints are read once more with every object query watched.
set empty_queries {}
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $watched {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $watched {
  rename $query {}
  rename watched_$query $query
}
foreach query [lsort -unique $empty_queries] {
  lappend failures "constraint matches nothing: $query"
}

# Macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a a
    lassign $second name_b b
    if {[string compare $name_a $name_b] < 0 && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins open"
}
# Before legalization the cells stand off their rails, so only the grid and the macros are traced.
set grid_options [expr {$cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} result] || !$result} {
    lappend failures "supply net $net fails its grid check"
  }
}

set check_report [open $::env(BUILD_DIR)/reports/flow_checks.rpt w]
foreach failure $failures {
  puts $check_report "FAIL $failure"
}
puts $check_report "[llength $failures] flow check failures"
close $check_report
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] flow check failures"
}
puts "flow checks passed"
