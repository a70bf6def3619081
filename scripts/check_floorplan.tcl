# Floorplan and scan check of a placed level

set open_stage [expr {[info exists ::env(OPEN_STAGE)] ? $::env(OPEN_STAGE) : "place"}]
source $::env(FLOW_DIR)/scripts/open.tcl
if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

set design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}
set notes {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Targets
# Pin sides and layers follow the floorplan of the specification. Utilization limits leave room for the
# clock tree and repair that are still to come.
switch $design {
  l1d_slice {
    set utilization_limits {0.40 0.60}
    set top_layer M5
    set pin_sides {
      {bk0_* right} {bk1_* right} {clk right} {rst right} {scan_en right}
      {l2_* bottom} {fill_* bottom} {way_lock* bottom} {ev_miss* bottom} {scan_in* bottom} {scan_out* bottom}
    }
    set chain_ports {0 1}
  }
  l1d_sched {
    set utilization_limits {0.40 0.70}
    set top_layer M5
    set pin_sides {
      {ld*_req_* top} {st_req_* top} {clk top}
      {bk0_* left} {bk1_* left} {bk2_* left} {bk3_* left} {ld0_rsp_* left} {ld1_rsp_* left}
      {bk4_* right} {bk5_* right} {bk6_* right} {bk7_* right} {ld2_rsp_* right} {ld3_rsp_* right}
      {rst bottom} {scan_* bottom} {ev_* bottom}
    }
    set chain_ports {0 1 2 3}
  }
  diadem_l1d {
    set utilization_limits {0.0 1.0}
    set channel_utilization_limit 0.70
    set top_layer M7
    set pin_sides {
      {ld*_req_* top} {ld*_rsp_* top} {st_req_* top} {clk top}
      {l2_* bottom} {reg_* bottom} {clk_reg bottom} {rst_n bottom} {rst_reg_n bottom} {test_mode bottom}
      {scan_* bottom} {ring_in* left} {ring_out* right}
    }
    set chain_ports {12 13 14 15}
  }
  default {
    error "no floorplan targets for $design"
  }
}

# Utilization
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lappend notes [format "utilization %.1f%%" [expr {100 * $utilization}]]
lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  lappend failures [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $low}] [expr {100 * $high}]]
}

# Channel utilization of the top
# The channels are the core outside the partitions, cut where the partitions' edges run.
if {[info exists channel_utilization_limit]} {
  set xs [list [$core xMin] [$core xMax]]
  set ys [list [$core yMin] [$core yMax]]
  foreach macro $macros {
    set box [$macro getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  # Edges less than a micron apart make one cut, because the partitions need not share one lower edge.
  foreach axis {xs ys} {
    set cuts {}
    foreach value [lsort -integer -unique [set $axis]] {
      if {[llength $cuts] > 0 && $value - [lindex $cuts end] < $dbu} {
        continue
      }
      lappend cuts $value
    }
    set $axis $cuts
  }
  # Each cell counts in every tile by the area that it covers there.
  set channel_area [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set i0 [lsearch -bisect -integer $xs [$box xMin]]
    set i1 [lsearch -bisect -integer $xs [expr {[$box xMax] - 1}]]
    set j0 [lsearch -bisect -integer $ys [$box yMin]]
    set j1 [lsearch -bisect -integer $ys [expr {[$box yMax] - 1}]]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set dx [expr {min([$box xMax], [lindex $xs [expr {$i + 1}]]) - max([$box xMin], [lindex $xs $i])}]
        set dy [expr {min([$box yMax], [lindex $ys [expr {$j + 1}]]) - max([$box yMin], [lindex $ys $j])}]
        dict incr channel_area "$i $j" [expr {$dx * $dy}]
      }
    }
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set tile [odb::new_Rect [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      set covered 0
      foreach macro $macros {
        if {[overlap $tile [$macro getBBox]]} {
          set covered 1
        }
      }
      if {$covered || ![dict exists $channel_area "$i $j"]} {
        continue
      }
      set area [expr {[dict get $channel_area "$i $j"] / double($dbu) / $dbu}]
      set tile_area [expr {[um [$tile dx]] * [um [$tile dy]]}]
      set share [expr {$area / $tile_area}]
      lappend notes [format "channel %.1f,%.1f %.1f x %.1f um: %.1f%%" [um [$tile xMin]] [um [$tile yMin]] \
        [um [$tile dx]] [um [$tile dy]] [expr {100 * $share}]]
      if {$share > $channel_utilization_limit} {
        lappend failures [format "channel at %.1f,%.1f um is %.1f%% full" [um [$tile xMin]] [um [$tile yMin]] \
          [expr {100 * $share}]]
      }
    }
  }
}

# Keep-outs
# No cell stands within the halo of a macro, and in a slice none between the data rows, whose escape
# channels are for routing alone. Global placement still leaves cells over the macros, so before
# legalization keep-outs are not judged, and the note says so.
set legal [expr {$open_stage ne "global_place"}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [odb::new_Rect [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]]
}
if {$design eq "l1d_slice"} {
  set rows_x0 [$core xMax]
  set rows_y0 [$core yMax]
  set rows_x1 [$core xMin]
  set rows_y1 [$core yMin]
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
      set box [$macro getBBox]
      set rows_x0 [expr {min($rows_x0, [$box xMin])}]
      set rows_y0 [expr {min($rows_y0, [$box yMin])}]
      set rows_x1 [expr {max($rows_x1, [$box xMax])}]
      set rows_y1 [expr {max($rows_y1, [$box yMax])}]
    }
  }
  lappend keepouts [list "data rows" [odb::new_Rect $rows_x0 $rows_y0 $rows_x1 $rows_y1]]
}
set intruders 0
if {!$legal} {
  lappend notes "keep-outs not judged before legalization"
  set keepouts {}
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name area
    if {[overlap $box $area]} {
      incr intruders
      if {$intruders <= 5} {
        lappend failures "[$inst getName] stands in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  lappend failures "[expr {$intruders - 5}] more cells in keep-outs"
}

# Pin sides
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    return unplaced
  }
  set distances [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right \
    [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return $best
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach rule $pin_sides {
    lassign $rule pattern side
    if {[string match $pattern $name]} {
      set found [pin_side $bterm]
      if {$found ne $side} {
        lappend failures "pin $name on the $found edge, not $side"
      }
      break
    }
  }
}

# Macro orientation
# Data SRAMs have their pins on one edge, and each must face its partner across an escape channel of at
# least 10 um; a tag SRAM faces east into its band. At the top, slices 2 and 3 are mirrored.
proc pin_edge_x {inst} {
  set box [$inst getBBox]
  return [expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}]
}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  switch [[$macro getMaster] getName] {
    fakeram_256x64 {
      set edge [pin_edge_x $macro]
      set partner ""
      foreach other $macros {
        if {$other ne $macro && [[$other getMaster] getName] eq "fakeram_256x64" &&
            [[$other getBBox] yMin] == [[$macro getBBox] yMin] && [pin_edge_x $other] != $edge} {
          set gap [expr {abs([pin_edge_x $other] - $edge)}]
          set facing [expr {[$macro getOrient] in {R0 MX} ? [pin_edge_x $other] < $edge : [pin_edge_x $other] > $edge}]
          if {$facing && $gap >= 10 * $dbu && $gap < 20 * $dbu} {
            set partner [$other getName]
          }
        }
      }
      if {$partner eq ""} {
        lappend failures "data SRAM $name ($orient) has no partner across an escape channel"
      }
    }
    fakeram7_128x64 {
      if {$orient ni {MY R180}} {
        lappend failures "tag SRAM $name is $orient, its pins do not face east"
      }
    }
    l1d_slice {
      set expected [expr {$name in {u_slice2 u_slice3} ? "MY" : "R0"}]
      if {$orient ne $expected} {
        lappend failures "partition $name is $orient, not $expected"
      }
    }
    l1d_sched {
      if {$orient ne "R0"} {
        lappend failures "partition $name is $orient, not R0"
      }
    }
  }
}

# Scan chains
# Each chain runs from its scan input through scan flops, QN to SI, to its scan output, with buffers and
# inverters of repair and lock-up latches between clocks allowed on the way. Every scan flop is on exactly one chain, takes scan_en through
# buffers alone, and the chains differ in length by one flop at most.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net through repeaters, and the port if the net reaches one
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst] || [string match DLL* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc source_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set on_chain [dict create]
set lengths {}
foreach port $chain_ports {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set last ""
  set reached ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      lappend failures "scan chain $port forks after [expr {$last eq "" ? "its input" : [$last getName]}]"
    }
    if {[llength $flops] == 0} {
      set reached [lindex $ports 0 1]
      if {[lsearch -exact -index 1 $ports "scan_out\[$port\]"] >= 0} {
        set reached "scan_out\[$port\]"
      }
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend failures "scan chain $port loops back at [$flop getName]"
      break
    }
    dict set on_chain [$flop getName] $port
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$reached ne "scan_out\[$port\]"} {
    lappend failures "scan chain $port ends at [expr {$reached eq "" ? "nothing" : $reached}], not scan_out\[$port\]"
  }
  if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
    lappend failures "scan chain $port ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  lappend notes "scan chain $port: $length flops"
}
set off_chain 0
set off_enable 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    incr off_chain
    if {$off_chain <= 5} {
      lappend failures "scan flop [$inst getName] is on no chain"
    }
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr off_enable
    if {$off_enable <= 5} {
      lappend failures "scan flop [$inst getName] does not take scan_en"
    }
  }
}
if {$off_chain > 5} {
  lappend failures "[expr {$off_chain - 5}] more scan flops on no chain"
}
if {$off_enable > 5} {
  lappend failures "[expr {$off_enable - 5}] more scan flops without scan_en"
}
foreach inst $cells {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend failures "flop [$inst getName] was not swapped for a scan flop"
  }
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "scan chains are unbalanced: $lengths"
}

# Routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] low_layer high_layer
if {$high_layer ne $top_layer} {
  lappend failures "signal layers end at $high_layer, not $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend failures "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "supply wire of [$net getName] on [[$wire getTechLayer] getName], above $top_layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend failures "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $supply_pin_layer"
        break
      }
    }
  }
}

# Report
set report [open $::env(BUILD_DIR)/reports/check_floorplan.rpt w]
foreach line $notes {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "$design: [llength $failures] floorplan check failures"
close $report
foreach line $notes {
  puts $line
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "$design: [llength $failures] floorplan check failures"
}
puts "$design: floorplan check passed"
