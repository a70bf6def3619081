# Clock tree stage

set open_stage place
source $::env(FLOW_DIR)/scripts/open.tcl
foreach {name value} {clock_wire_layer M5 clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    clock_root_buffer BUFx16f_ASAP7_75t_L clock_max_slew 50 clock_max_sink_slew 60 clock_max_skew 25
    sram_masters fakeram* sram_clock_pin clk sram_clock_buffer BUFx12f_ASAP7_75t_L sram_leaf_window 10
    setup_margin 10 hold_margin 10 hold_buffer_percent 20} {
  if {![info exists $name]} {
    set $name $value
  }
}

# Clock wires
# The kit's estimate for clock wires is 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# The tree builder would give the SRAMs a branch of their own and clock them well before the flops that
# feed their address and data pins. We take their clock pins off the net here and hang each one on the
# register tree next to it once the tree is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $sram_masters [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $sram_clock_pin} {
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Tree
# The limit on clock slew covers the trunk as well as the register pins. The constraints leave it out, so
# the tree gets it here.
set_max_transition $clock_max_sink_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_sink_slew $clock_max_sink_slew -max_skew $clock_max_skew

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own, fed from the net that feeds the nearest leaf buffer and placed half
# way between that buffer and the clock pin, so that neither of its two wires breaks the slew limit at the
# slow corner. The leaf must have no clock gate ahead of it and clock its registers within a few picoseconds of
# the median register, so that the SRAM sees about the latency of its neighbours. An SRAM clock pin loads
# as much as 40 flops, so it never shares a leaf net.
proc ungated {net root} {
  while {[$net getName] ne $root} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

estimate_parasitics -placement
set leaves {}
set latencies {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength $sram_clock_pins] == 0} {
    continue
  }
  set driver {}
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {$driver eq "" || [llength $arrivals] == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]
      || ![ungated $net [lindex $sram_clock_pins 0 1]]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend leaves [list $net $driver $mean]
  lappend latencies {*}$arrivals
}
if {[llength $latencies] > 0} {
  set median [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver mean
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance && abs($mean - $median) <= $sram_leaf_window} {
      set best $driver
      set best_distance $distance
    }
  }
  foreach driver_iterm [$best getITerms] {
    if {[$driver_iterm isInputSignal]} {
      set parent [$driver_iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $parent
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  puts [format "%s clock from %s beside leaf %s, %.1f um away" [[$iterm getInst] getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect
detailed_placement

# Clocks balanced for test
# In shift mode the tester drives every clock pin in phase, so a chain or a path that passes between two
# clock domains needs both trees to arrive together. The earlier tree's root gets delay cells ahead of it,
# one at a time, until its mean arrival at the registers at the slow corner reaches the later tree's.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {[info exists balanced_clocks]} {
  lassign $balanced_clocks early_clock late_clock
  set count 0
  set step $balance_cell_delay
  estimate_parasitics -placement
  set gap [expr {[mean_register_arrival $late_clock] - [mean_register_arrival $early_clock]}]
  while {$gap > $step / 2} {
    set source_net [get_nets -of_objects [get_ports $early_clock]]
    insert_buffer -buffer_cell $balance_cell -net [get_full_name $source_net] -buffer_name ${early_clock}_balance
    incr count
    estimate_parasitics -placement
    set new_gap [expr {[mean_register_arrival $late_clock] - [mean_register_arrival $early_clock]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
    if {$step <= 0 || $count >= 40} {
      error "$early_clock: delay cells stopped moving its arrival ($count cells, $gap ps behind)"
    }
  }
  puts [format "%s: %d delay cells, mean arrival %.1f ps behind %s" $early_clock $count $gap $late_clock]
  detailed_placement
}

# Constraints after the tree
# Port delays count from the mean clock arrival at the registers, which the constraints take from the
# built tree once this is set.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set report_stage cts_tree
source $::env(FLOW_DIR)/scripts/report.tcl

# Setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
detailed_placement

# Hold
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/hold_repair.tcl
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set report_stage cts
source $::env(FLOW_DIR)/scripts/report.tcl
set clock_report $::env(BUILD_DIR)/reports/cts_clock.rpt
report_clock_skew -setup -corner slow > $clock_report
report_clock_skew -hold -corner fast >> $clock_report
report_clock_latency -corner slow >> $clock_report
report_check_types -max_slew -violators >> $clock_report

write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
