# Ring stages
# Stage 1 stands in the west edge channel and stage 2 in the east one, each flop in the row level with its
# own ring pin, so the in and out segments stay a few microns long and the one long segment between the
# stages has a whole cycle. The flops are put on free sites of the channel rows here and then held, so the
# placer builds the rest around them.

set die_x1 [[$block getDieArea] xMax]
set channel_dbu [expr {round($channel_width * $dbu)}]

# Free stretch of each channel row, from the end cap inwards
set free_x [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {[$box xMax] <= $channel_dbu} {
    dict set free_x west $y [list [expr {[$box xMin] + 2 * [$row getSpacing]}] [expr {[$box xMax] - 2 * [$row getSpacing]}] [$row getOrient]]
  } elseif {[$box xMin] >= $die_x1 - $channel_dbu} {
    dict set free_x east $y [list [expr {[$box xMin] + 2 * [$row getSpacing]}] [expr {[$box xMax] - 2 * [$row getSpacing]}] [$row getOrient]]
  }
}

# The end caps of the channel rows are tap cells, so flops keep clear of them.
set placed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ring_stage([12])\.q\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]} {
    continue
  }
  set side [expr {$stage == 1 ? "west" : "east"}]
  set pin [$block findBTerm [expr {$stage == 1 ? "ring_in\[$bit\]" : "ring_out\[$bit\]"}]]
  set pin_y [lindex [$pin getFirstPinLocation] 2]
  set width [[$inst getMaster] getWidth]

  # Nearest row, above or below, with room left
  set rows [lsort -integer [dict keys [dict get $free_x $side]]]
  set best ""
  foreach y $rows {
    lassign [dict get $free_x $side $y] x0 x1 orient
    if {$x0 + $width <= $x1 && ($best eq "" || abs($y - $pin_y) < abs($best - $pin_y))} {
      set best $y
    }
  }
  if {$best eq ""} {
    error "no room for [$inst getName] in the $side channel"
  }
  lassign [dict get $free_x $side $best] x0 x1 orient
  $inst setOrient $orient
  $inst setLocation $x0 $best
  $inst setPlacementStatus FIRM
  dict set free_x $side $best [list [expr {$x0 + $width}] $x1 $orient]
  incr placed
}
if {$placed != 1152} {
  error "expected 1152 ring flops, placed $placed"
}
puts "ring stages: $placed flops placed in the edge channels"
