# Partition placement
# Slices 2 and 3 are mirrored, so every slice's scheduler interface faces the scheduler.

# Pins on tracks
# The router reaches a partition's pin only where a track of the pin's layer runs through its middle.
# The partitions' pins lie on their own tracks, and the kit's track offsets differ by layer, so a
# partition's origin must sit where the top's tracks meet its pins, in its own orientation.
proc pin_centres {master orientation x y} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$orientation eq "MY"} {
      set centre_x [expr {$width - $centre_x}]
    }
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend centres [list [$box getTechLayer] [expr {$x + $centre_x}] [expr {$y + $centre_y}]]
  }
  return $centres
}

proc pins_off_track {block centres} {
  set off 0
  foreach centre $centres {
    lassign $centre layer x y
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set found [lsearch -sorted -integer -exact [$grid getGridX] $x]
    } else {
      set found [lsearch -sorted -integer -exact [$grid getGridY] $y]
    }
    if {$found < 0} {
      incr off
    }
  }
  return $off
}

# Each partition starts one channel east of its neighbour, at the height that outline.tcl gave it, and
# moves west by the database unit until its pins lie on the top's tracks. A few pins of each layer
# decide the place, and all of them are checked there.
set x_dbu [expr {round($channel_width * $dbu)}]
set step_limit [expr {round($alignment_step * $dbu)}]
foreach name {u_slice0 u_slice1 u_sched u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name not found"
  }
  set master [$inst getMaster]
  set orientation [expr {$name in {u_slice2 u_slice3} ? "MY" : "R0"}]
  set y_dbu [expr {round(($name eq "u_sched" ? $scheduler_y : $slice_y) * $dbu)}]

  set samples {}
  set counts [dict create]
  foreach centre [pin_centres $master $orientation 0 0] {
    set layer [[lindex $centre 0] getName]
    dict incr counts $layer
    if {[dict get $counts $layer] <= 8} {
      lappend samples $centre
    }
  }
  set shift 0
  while {$shift <= $step_limit} {
    set moved [lmap centre $samples {lassign $centre layer px py; list $layer [expr {$px + $x_dbu - $shift}] [expr {$py + $y_dbu}]}]
    if {[pins_off_track $block $moved] == 0} {
      break
    }
    incr shift
  }
  set x [expr {($x_dbu - $shift) / double($dbu)}]
  set y [expr {$y_dbu / double($dbu)}]
  set off [pins_off_track $block [pin_centres $master $orientation [expr {$x_dbu - $shift}] $y_dbu]]
  if {$off > 0} {
    error "$name at $x, $y um has $off pins off the top's tracks"
  }
  puts [format "%s at %.3f, %.3f um (%s), every pin on a track" $name $x $y $orientation]

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x_dbu [expr {[[$inst getBBox] xMax] + round($channel_width * $dbu)}]
}

set scheduler_box [[$block findInst u_sched] getBBox]
set scheduler_x0 [expr {[$scheduler_box xMin] / double($dbu)}]
set scheduler_x1 [expr {[$scheduler_box xMax] / double($dbu)}]
