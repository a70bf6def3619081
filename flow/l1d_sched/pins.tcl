# Scheduler pins
# The core's request ports enter on the north edge, where the top's core ports lie, and the clock at its
# middle. Each side edge faces two slices: the banks of the adjacent slice sit level with that slice's
# logic bands (its bank 0 north, bank 1 south), and the outer slice's banks, whose wires cross the adjacent
# slice at the top, take the middle. The load responses leave at the top of the side edges, ports 0 and 1
# west and 2 and 3 east. Reset, scan and events use the south edge, towards the top's register port.

source $::env(FLOW_DIR)/scripts/pin_groups.tcl

set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Heights along the side edges, bottom to top, as shares of the core height
proc side_stretch {from to} {
  upvar core_y0 y0 core_height height
  return [format "%.3f-%.3f" [expr {$y0 + $from * $height}] [expr {$y0 + $to * $height}]]
}

# Side edges
set west_banks {3 1 0 2}
set east_banks {5 7 6 4}
set stretches {{0.0 0.27} {0.28 0.49} {0.50 0.71} {0.72 0.92}}
foreach west $west_banks east $east_banks stretch $stretches {
  set_io_pin_constraint -pin_names [bank_pins $west] -region left:[side_stretch {*}$stretch] -group -order
  set_io_pin_constraint -pin_names [bank_pins $east] -region right:[side_stretch {*}$stretch] -group -order
}
set_io_pin_constraint -pin_names [pins_like {ld0_rsp_* ld1_rsp_*}] -region left:[side_stretch 0.93 1.0]
set_io_pin_constraint -pin_names [pins_like {ld2_rsp_* ld3_rsp_*}] -region right:[side_stretch 0.93 1.0]

# North and south edges
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names [pins_like {ld*_req_* st_req_*}] -region top:*
set_io_pin_constraint -pin_names [pins_like {rst scan_en scan_in* scan_out* ev_*}] -region bottom:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1 \
  -min_distance 2 -min_distance_in_tracks
