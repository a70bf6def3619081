# Partition placement
# Slices 2 and 3 are mirrored, so every slice's scheduler interface faces the scheduler.

set core [$block getCoreArea]
set x $channel_width
foreach name {u_slice0 u_slice1 u_sched u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name not found"
  }
  set orientation [expr {$name in {u_slice2 u_slice3} ? "MY" : "R0"}]
  set y [expr {$name eq "u_sched" ? $scheduler_y : $slice_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel_width}]
}

set scheduler_box [[$block findInst u_sched] getBBox]
set scheduler_x0 [expr {[$scheduler_box xMin] / double($dbu)}]
set scheduler_x1 [expr {[$scheduler_box xMax] / double($dbu)}]
